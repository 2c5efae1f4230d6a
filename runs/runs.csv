run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-23,npa_slice,synthesis,d9059cc,-223.0,-103498.6,,,,61466,14333.4,ideal clocks and fan-out wires; -58 ps by the layout estimate
synth-1,2026-12-23,npa_top,synthesis,d9059cc,-22.4,-73.3,,,,17219,5480.5,slices as black boxes; +1 ps by the layout estimate
synth-2,2026-12-23,npa_slice,synthesis,ea60c13,-181.0,-47666.0,,,,62198,14395.0,A0 match stage; +1 ps by the layout estimate and met at 634 ps
synth-2,2026-12-23,npa_top,synthesis,ea60c13,-4.7,-26.0,,,,16816,5435.0,carry-save slice sum; +2 ps by the layout estimate
place-1,2026-12-23,npa_slice,placement,,-417.0,-48630.0,,64,,,18112,one SRAM row per buffer; die 167.94 um; no setup repair; 62033-cell netlist
place-2,2026-12-23,npa_slice,placement,,-241.9,-46482.0,,23,,,18167,each buffer a two-row SRAM block
place-3,2026-12-23,npa_slice,placement,d9059cc,-50.1,-5389.0,,26,,,18071,setup repair after detailed placement; 66% placed
place-4,2026-12-23,npa_slice,placement,d9059cc,-4.5,-15.0,,20,,,18113,die 181.98 um; repair broke scan chains
place-5,2026-12-23,npa_slice,placement,d9059cc,-221.4,-1123826.6,,,,,,scan_en timed freely; discarded
place-6,2026-12-23,npa_slice,placement,d9059cc,-5.9,-13.4,,6,,,18195,scan_en free with setup exception; chains whole
place-7,2026-12-23,npa_slice,placement,82b5d23,-1.4,-1.7,-1.1,32,,,18321,SI setup untimed; views gave scan_in 575 ps setup
place-8,2026-12-23,npa_slice,placement,82b5d23,-17.1,-136.0,3.8,19,,104922,18292,ideal clocks; 57.2% with taps; worst A2 accumulator
top-1,2026-12-23,npa_top,placement,d9059cc,-110.4,-6822.0,,,,,,sd pins under east strip; 8 chains of 874 (limit raised)
top-2,2026-12-23,npa_top,placement,d9059cc,-561.0,-10280.4,,,,,,port flops held at pins; discarded
top-3,2026-12-23,npa_top,placement,d9059cc,-677.4,-29458.6,,,,,,input port flops and sd beat held; discarded
top-4,2026-12-23,npa_top,placement,d9059cc,-119.4,-11324.2,,,,,,no regions; scan_mode held at 0
top-5,2026-12-23,npa_top,placement,82b5d23,-337.0,-7921.1,,,,,,three sd stages held along the way; discarded
top-6,2026-12-23,npa_top,placement,82b5d23,-19.1,-43.9,9.0,3299,,,,sd pins at channel between slices 1 and 2
top-7,2026-12-23,npa_top,placement,82b5d23,-276.9,-3083.7,6.2,1557,,,,views of place-7; scan_in into slices
top-8,2026-12-23,npa_top,placement,82b5d23,-5.7,-8.9,8.7,1673,,45712,8588,ideal clocks; own cells and tap store; 18 chains max 361
