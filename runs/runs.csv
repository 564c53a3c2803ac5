run,level,reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
engine-1,rast_engine,sign-off,1.265,0.0,0.081,0,0,343150,62,engine_signoff.rst
engine-2,rast_engine,sign-off,1.265,0.0,0.081,0,0,343154,62,engine_signoff.rst
engine-3,rast_engine,sign-off,1.233,0.0,0.098,0,0,338860,61,engine_signoff.rst
engine-4,rast_engine,sign-off,1.233,0.0,0.098,0,0,338872,61,engine_signoff.rst
top-1,rast_top,fill,0.756,0.0,0.101,32089,0,416046,53,top_congestion.rst
top-2,rast_top,global route,0.185,0.0,0.100,11315,,,,top_congestion.rst
top-3,rast_top,global route,0.576,0.0,0.099,887,,,,top_congestion.rst
top-4,rast_top,fill,0.572,0.0,0.103,4678,0,,,top_congestion.rst
top-5,rast_top,fill,0.860,0.0,0.122,2125,0,,53,top_congestion.rst
top-6,rast_top,global route,0.431,0.0,0.100,6474,,,,top_grid.rst
top-7,rast_top,global route,0.586,0.0,0.100,6639,,,,top_grid.rst
top-8,rast_top,fill,0.529,0.0,0.114,1034,0,442647,53,top_grid.rst
top-9,rast_top,sign-off,1.232,0.0,0.035,1034,0,442647,53,top_signoff.rst
top-10,rast_top,sign-off,0.465,0.0,0.024,710,0,446208,53,top_signoff.rst
top-11,rast_top,sign-off,0.158,0.0,0.001,4915,0,435540,53,top_signoff.rst
engine-5,rast_engine,sign-off,1.233,0.0,0.098,0,0,338872,61,top_flat_timing.rst
top-12,rast_top,sign-off,0.158,0.0,0.001,4915,0,435543,53,top_flat_timing.rst
top-13,rast_top,sign-off,-0.296,-3.067,0.080,,,,,top_flat_timing.rst
top-14,rast_top,sign-off,-0.249,-0.729,0.096,,,,,top_flat_timing.rst
top-15,rast_top,sign-off,0.520,0.0,0.090,,,,,top_flat_timing.rst
engine-6,rast_engine,sign-off,1.233,0.0,0.098,0,0,338872,61,top_flat_timing.rst
top-16,rast_top,sign-off,0.520,0.0,0.090,6263,0,457673,53,top_flat_timing.rst
top-17,rast_top,sign-off,0.520,0.0,0.090,6263,0,457673,53,top_flat_timing.rst
engine-7,rast_engine,sign-off,1.233,0.0,0.098,0,0,338872,61,top_congestion.rst
top-18,rast_top,sign-off,0.327,0.0,0.129,2,0,458109,53,top_congestion.rst
top-19,rast_top,sign-off,0.327,0.0,0.129,2,0,458109,53,top_congestion.rst
engine-8,rast_engine,sign-off,1.114,0.0,0.066,0,0,339623,61,top_closure.rst
top-20,rast_top,fill,0.474,0.0,0.106,99,,,,top_closure.rst
top-21,rast_top,fill,0.868,0.0,0.104,96,,,,top_closure.rst
top-22,rast_top,fill,0.676,0.0,0.100,21,,,,top_closure.rst
top-23,rast_top,fill,0.854,0.0,0.101,8,,,,top_closure.rst
top-24,rast_top,fill,0.521,0.0,0.105,56,,,,top_closure.rst
top-25,rast_top,fill,0.834,0.0,0.107,9,,,,top_closure.rst
top-26,rast_top,fill,0.722,0.0,0.110,2,,,,top_closure.rst
top-27,rast_top,fill,0.554,0.0,0.112,27,,,,top_closure.rst
top-28,rast_top,sign-off,0.722,0.0,0.114,2,,,,top_closure.rst
engine-9,rast_engine,sign-off,0.803,0.0,0.093,0,0,340855,62,top_closure.rst
top-29,rast_top,fill,0.328,0.0,0.106,0,,,,top_closure.rst
top-30,rast_top,fill,0.640,0.0,,4,,,,top_closure.rst
top-31,rast_top,sign-off,0.538,0.0,0.114,2,0,457423,53,top_closure.rst
engine-10,rast_engine,sign-off,0.803,0.0,0.093,0,0,340855,62,top_closure.rst
top-32,rast_top,sign-off,0.538,0.0,0.114,2,0,457423,53,top_closure.rst
engine-11,rast_engine,sign-off,0.803,0.0,0.093,0,0,340855,62,top_closure.rst
top-33,rast_top,sign-off,0.538,0.0,0.114,2,0,457423,53,top_closure.rst
engine-12,rast_engine,global route,,,,1,,,,outline_1_1.rst
engine-13,rast_engine,fill,1.184,0.0,0.095,0,0,,,outline_1_1.rst
top-34,rast_top,global route,,,,37,,,,outline_1_1.rst
top-35,rast_top,global route,0.272,,0.095,4,,,,outline_1_1.rst
top-36,rast_top,global route,0.303,,,1,,,,outline_1_1.rst
top-37,rast_top,global route,,,,10,,,,outline_1_1.rst
top-38,rast_top,global route,0.317,,,3,,,,outline_1_1.rst
top-39,rast_top,power grid,,,,,,,,outline_1_1.rst
top-40,rast_top,global route,,,,5,,,,outline_1_1.rst
top-41,rast_top,global route,,,,5,,,,outline_1_1.rst
top-42,rast_top,fill,0.696,0.0,0.108,0,0,,,outline_1_1.rst
top-43,rast_top,global route,,,,1,,,,outline_1_1.rst
engine-14,rast_engine,sign-off,1.079,0.0,0.120,0,0,308914,,outline_1_1.rst
top-44,rast_top,sign-off,,,,0,0,,,outline_1_1.rst
top-45,rast_top,sign-off,0.595,0.0,0.101,0,0,426340,,outline_1_1.rst
engine-15,rast_engine,sign-off,1.079,0.0,0.120,0,0,308914,,outline_1_1.rst
top-46,rast_top,sign-off,0.595,0.0,0.101,0,0,426340,,outline_1_1.rst
engine-16,rast_engine,sign-off,1.079,0.0,0.120,0,0,308914,,outline_1_1.rst
top-47,rast_top,sign-off,0.595,0.0,0.101,0,0,426340,,outline_1_1.rst
eco-2,rast_top_eco,eco route,-4.816,-9.48,0.104,0,0,,,eco_range_error.rst
eco-3,rast_top_eco,eco route,-3.538,-3.54,0.104,0,0,,,eco_range_error.rst
eco-4,rast_top_eco,sign-off (power stopped),0.449,0.0,0.103,0,0,,,eco_range_error.rst
eco-5,rast_top_eco,sign-off (port buffers failed),0.279,0.0,0.093,0,0,,,eco_range_error.rst
eco-6,rast_top_eco,sign-off (long checks left out),0.478,0.0,0.100,0,0,430440,,eco_range_error.rst
engine-17,rast_engine,sign-off,1.079,0.0,0.120,0,0,308914,,eco_range_error.rst
engine-18,rast_engine,sign-off,1.079,0.0,0.120,0,0,308914,,eco_range_error.rst
eco-7,rast_top_eco,sign-off,0.478,0.0,0.100,0,0,430440,,eco_range_error.rst
eco-8,rast_top_eco,sign-off,0.478,0.0,0.100,0,0,430440,,eco_range_error.rst
engine-19,rast_engine,sign-off (record not renewed),1.260,0.0,0.103,0,0,312149,62.9,respin_1_3.rst
top-48,rast_top,route (sign-off stopped before DRC),0.897,0.0,0.055,0,,,,respin_1_3.rst
engine-20,rast_engine,sign-off,1.124,0.0,0.100,0,0,312752,63.0,respin_1_3.rst
top-49,rast_top,sign-off (faults failed and five checks not run),0.321,0.0,0.070,0,0,425495,,respin_1_3.rst
engine-21,rast_engine,sign-off,1.124,0.0,0.100,0,0,312752,63.0,respin_1_3.rst
engine-22,rast_engine,sign-off (--release),1.124,0.0,0.100,0,0,312752,63.0,respin_1_3.rst
top-50,rast_top,sign-off,0.321,0.0,0.070,0,0,425495,53.4,respin_1_3.rst
top-51,rast_top,sign-off (--release),0.321,0.0,0.070,0,0,425495,53.4,respin_1_3.rst
metal-1,rast_top_metal_eco,metal-only ECO (router check: 8 violations),,,,0,8,425495,,metal_eco_1_4.rst
metal-2,rast_top_metal_eco,metal-only ECO,0.463,0.0,0.077,0,0,425495,,metal_eco_1_4.rst
metal-3,rast_top_metal_eco,metal-only ECO (old wires trimmed and kept; 12 wiring faults),,,,0,29,425495,,metal_eco_1_4.rst
metal-4,rast_top_metal_eco,metal-only ECO (old wires kept where only pins were added),,,,0,10,425495,,metal_eco_1_4.rst
metal-5,rast_top_metal_eco,metal-only ECO,0.463,0.0,0.077,0,0,425495,,metal_eco_1_4.rst
metal-6,rast_top_metal_eco,sign-off (faults failed),0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
metal-7,rast_top_metal_eco,sign-off,0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
metal-8,rast_top_metal_eco,make signoff stopped (no rule for the start's final DEF),,,,,,,,metal_eco_1_4.rst
engine-23,rast_engine,sign-off,1.124,0.0,0.100,0,0,312752,63.0,metal_eco_1_4.rst
metal-9,rast_top_metal_eco,sign-off,0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
engine-24,rast_engine,sign-off (--release),1.124,0.0,0.100,0,0,312752,63.0,metal_eco_1_4.rst
metal-10,rast_top_metal_eco,sign-off (--release),0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
engine-25,rast_engine,sign-off,1.124,0.0,0.100,0,0,312752,63.0,metal_eco_1_4.rst
metal-11,rast_top_metal_eco,sign-off,0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
top-52,rast_top,sign-off,0.321,0.0,0.070,0,0,425495,53.4,metal_eco_1_4.rst
