{
 "layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"],
 "site_width_um": 0.054,
 "m7_shapes": [
  {"net": "VDD", "rect": [5.604, 0.0, 6.148, 50.0]},
  {"net": "data_a", "rect": [8.0, 10.0, 8.032, 30.0]},
  {"net": "data_b", "rect": [10.0, 10.0, 10.032, 30.0]}
 ],
 "clock_nets": [
  {"net": "clk_root", "trunk": true, "pins": [[10.0, 10.0, 10.1, 10.1], [40.0, 10.0, 40.1, 10.1]],
   "segments": [{"layer": "M5", "rect": [10.0, 10.0, 10.024, 20.0]}, {"layer": "M6", "rect": [10.0, 20.0, 40.0, 20.032]},
                {"layer": "M2", "rect": [9.8, 10.0, 10.3, 10.018]}]},
  {"net": "clk_leaf", "trunk": false, "pins": [[50.0, 10.0, 50.1, 10.1]],
   "segments": [{"layer": "M2", "rect": [50.0, 10.0, 58.0, 10.018]}]}
 ],
 "cells": [
  {"name": "u_a", "master": "BUFx2_ASAP7_75t_L", "row": 0, "x": [0.0, 0.324]},
  {"name": "u_flop", "master": "SDFHx1_ASAP7_75t_L", "row": 0, "x": [0.378, 1.782]},
  {"name": "fill_1", "master": "FILLERxp5_ASAP7_75t_L", "row": 0, "x": [1.782, 1.836], "filler": true},
  {"name": "u_b", "master": "INVx1_ASAP7_75t_L", "row": 0, "x": [1.836, 2.052]},
  {"name": "u_fa", "master": "FAx1_ASAP7_75t_L", "row": 1, "x": [0.054, 1.134]},
  {"name": "u_c", "master": "NAND2xp5_ASAP7_75t_L", "row": 1, "x": [1.188, 1.404]}
 ]
}
