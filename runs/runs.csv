run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
first-synthesis-16,2026-12-20,3ca23e8,detailed placement,0.107,0.000,,,,7329,"RANGE_ENTRIES 16: 38,415 cells synthesized, 44,017 placed; ideal clocks, func at SS"
first-synthesis-24,2026-12-20,3ca23e8,detailed placement,0.040,0.000,-0.011,,,7693,"RANGE_ENTRIES 24: 39,618 cells synthesized, 45,518 placed; ideal clocks, func at SS; chosen"
