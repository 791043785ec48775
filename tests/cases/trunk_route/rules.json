{
 "clock_trunk": {
  "layers": [
   "M5",
   "M6"
  ],
  "pin_layer": "M1",
  "landing_um": {
   "M2": 0.082,
   "M3": 0.151,
   "M4": 0.307
  },
  "reach_um": {
   "M1": [
    0.0,
    0.0
   ],
   "M2": [
    0.082,
    0.0
   ],
   "M3": [
    0.082,
    0.151
   ],
   "M4": [
    0.389,
    0.151
   ]
  }
 }
}
