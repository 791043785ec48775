{
 "version": 1,
 "padding": {"sites": 1, "masters": {"SDFHx1_ASAP7_75t_L": "scan flop", "FAx1_ASAP7_75t_L": "full adder", "AOI22xp5_ASAP7_75t_L": "complex gate"}},
 "reserved_m7": {"layer": "M7", "pitch_um": 0.064, "offset_um": 0.016, "period_tracks": 128, "reserved_tracks": 32, "first_reserved_track": 48},
 "clock_trunk": {"layers": ["M5", "M6"], "pin_access_um": 1.0},
 "sources": []
}
