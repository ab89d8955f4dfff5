run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_synth_first,vru_slice,synthesis,-3,,,,,9236.6,"41,530 cells; miss by the layout estimate"
slice_synth_e541a20,vru_slice,synthesis,-2,,,,,9225.6,"40,480 cells; miss by the layout estimate"
slice_place_lists_ends,vru_slice,placement,35.6,0,-10.1,3,,10795.7,"list macros at the ends; 61.2% utilization; trial global route 430,767 um"
slice_place_lists_centre,vru_slice,placement,34.8,0,-7.9,1,,10832.0,"list macros beside the compactor; 61.5%; trial global route 436,823 um"
slice_place_slice_id_timed,vru_slice,placement,-50.8,-14234.9,-9.1,,,10699.9,"slice_id under the 400 ps input budget"
slice_place_slice_id_bounded,vru_slice,placement,34.9,0,-7.5,,,10671.1,"slice_id bounded by set_max_delay; 8 um port band"
slice_place_band_3um,vru_slice,placement,33.5,0,-7.0,,,10665.9,"3.24 um port band; 60.5% utilization"
