#!/usr/bin/env python3
"""Writes tiny.gds with two planted faults: the label of a lies on no pin shape, and y has no label."""

import sys

import klayout.db as db

METALS = {"met2": 69, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

# name, metal, box in microns, whether the pin shape and the label are drawn
PINS = [
    ("a", "met2", (4.99, 0.0, 5.13, 0.49), False, True),
    ("b", "met2", (10.05, 0.0, 10.19, 0.49), True, True),
    ("clk", "met2", (10.05, 9.51, 10.19, 10.0), True, True),
    ("y", "met2", (15.11, 0.0, 15.25, 0.49), True, False),
    ("VDD", "met5", (0.0, 1.4, 3.2, 4.6), True, True),
    ("VSS", "met5", (0.0, 5.4, 3.2, 8.6), True, True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tiny")
for name, metal, box, pin, label in PINS:
    shape = db.DBox(*box)
    top.shapes(layout.layer(METALS[metal], DRAWING)).insert(shape)
    if pin:
        top.shapes(layout.layer(METALS[metal], PIN)).insert(shape)
    if label:
        top.shapes(layout.layer(METALS[metal], LABEL)).insert(db.DText(name, db.DTrans(shape.center())))
layout.write(sys.argv[1])
