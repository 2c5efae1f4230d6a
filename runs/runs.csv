run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-23,npa_slice,synthesis,d9059cc,-223.0,-103498.6,,,,61466,14333.4,ideal clocks and fan-out wires; -58 ps by the layout estimate
synth-1,2026-12-23,npa_top,synthesis,d9059cc,-22.4,-73.3,,,,17219,5480.5,slices as black boxes; +1 ps by the layout estimate
synth-2,2026-12-23,npa_slice,synthesis,ea60c13,-181.0,-47666.0,,,,62198,14395.0,A0 match stage; +1 ps by the layout estimate and met at 634 ps
synth-2,2026-12-23,npa_top,synthesis,ea60c13,-4.7,-26.0,,,,16816,5435.0,carry-save slice sum; +2 ps by the layout estimate
