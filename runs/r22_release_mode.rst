r22: release 1.2 in the sign-off's release mode
===============================================

Run r22 is ``make signoff`` with the release mode on every design, on a clean
clone of commit cd15d6e (tag ``release-1.2``) with ``build/`` linked to an
empty folder. The layouts are those of run r20: the base's final.def is again
7cc1231b..., and the ``record`` check found every figure of each design within
its bound of runs/signoff.csv, which r20 wrote.

==================  ==============================================  ===========  ==============
design              verdict, r22                                    own checks   routed netlist
==================  ==============================================  ===========  ==============
``rmap``            SIGNOFF FAIL, 29 passed, failed: goals          9 of 9 pass  proved
``rmap_displaced``  SIGNOFF FAIL, 30 passed, failed: goals          6 of 6 pass  proved
``rmap_eta_flag``   SIGNOFF FAIL, 30 passed, failed: goals          6 of 6 pass  proved
==================  ==============================================  ===========  ==============

The run took 66 min and make ended with a failure, as it must while a check
fails. The one failing check of each design is its power goal of 107.6 mW
(109.70, 112.16 and 109.78 mW), which ``signoff/pending`` lists and the release mode fails
because nothing may stay open there. Every other check passed, ``record``
included, so release 1.2 meets every target of the requirements and misses
only its own power target, with the overflow target that the sign-off does
not judge. Release 1.1 stays the last release signed off in full.
