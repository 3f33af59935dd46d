r31: the ff view of the SRAM
============================

``python3 sram/characterize.py --corner ff_n40C_1v95`` with the jobs that
``make sram-views`` now runs at tt and ff (a read job for each clock slew,
an energy job and the eight constraint sweeps), 12 jobs side by side at the
lowest priority beside the layout runs of r30, one thread each, on the
kit's netlist with shared model cards (commit 4d3f73e's scripts). It wrote
``sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib`` and its
figures file. The jobs took 5,303 s (a read job, 6 cycles) to 11,586 s
(the control setup sweep, 13 cycles).

The three views side by side (``python3 sram/figures.py sram/views/*.json``,
clock slew 0.2 ns and load 0.01 pF where a table applies):

==================================  ===============  ===============  ===============
figure                              ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95   
==================================  ===============  ===============  ===============
read, a one, port 0 (ns)            3.077            2.034            1.658          
read, a zero, port 0 (ns)           3.758            2.111            1.382          
read data slew, port 0 (ns)         1.233 / 1.201    1.325 / 0.512    1.004 / 0.221  
read, a one, port 1 (ns)            3.515            2.339            1.944          
read, a zero, port 1 (ns)           3.638            2.009            1.329          
read data slew, port 1 (ns)         1.285 / 1.192    1.238 / 0.512    0.868 / 0.212  
word stands after next rise (ns)    2.770            1.595            1.173          
addr0 setup / hold (ns)             -0.05 / +0.45    -0.05 / +0.45    +0.25 / +0.45  
din0 setup / hold (ns)              -0.05 / +0.45    -0.05 / +0.45    +0.25 / +0.45  
wmask0 setup / hold (ns)            -0.05 / +0.45    -0.05 / +0.45    -0.05 / +0.45  
csb0 setup / hold (ns)              -0.05 / +0.45    -0.05 / +0.45    +0.25 / +0.45  
web0 setup / hold (ns)              -0.05 / +0.45    -0.05 / +0.45    +0.25 / +0.45  
addr1 setup / hold (ns)             -0.05 / +0.45    +0.25 / +0.45    +0.25 / +0.45  
csb1 setup / hold (ns)              -0.05 / +0.45    +0.25 / +0.45    +0.25 / +0.45  
read energy, port 0 / 1 (pJ)        6.7 / 11.2       9.2 / 16.4       11.1 / 20.3    
write energy, port 0 (pJ)           10.6             14.8             19.4           
deselected edge pair (pJ)           5.3              5.8              6.7            
leakage (mW)                        0.0056           0.0102           0.0558         
pin capacitance, addr0 / clk0 (pF)  0.0046 / 0.0018  0.0047 / 0.0018  0.0047 / 0.0018
==================================  ===============  ===============  ===============

At ff the reads are about half as long as at ss, and the data outputs' slew
at 10 fF stays near 1 ns for ones. The setup of the address, data, csb0 and
web0 pins is +0.25 ns at ff against -0.05 ns at ss; the sweeps step by
0.15 ns, so each figure is the smallest offset of the sweep that passed.
Every hold is +0.45 ns, the smallest hold offset that the sweeps try, so the
holds are bounds, not measured edges (the same at ss and tt).

The views are not yet read by the flow, whose scripts for them are to be
written again (README, Release 1.4).
