run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
001-slice-scan-enable-budget,2026-12-24,uncommitted,ddu_slice,place,-3714.2,-12312784.0,,,,,,scan_en had a cfg_clk input delay of 4500 ps under the 1111 ps crossing bound; removed
002-slice-bank-straps,2026-12-24,uncommitted,ddu_slice,pdn,,,,,,,,110 M4-M5 vias lost at bank 0; bank pairs S/2 apart and M5 offset from the banks gave 0
003-slice-side,2026-12-24,uncommitted,ddu_slice,place,-15.9,-1252.9,-2.4,,,8836,19155,trial at 11 P7 (area: cells taps and SRAMs); 56.0% placed and 57.7% to 60.7% routed estimate; side stays 12 P7
004-slice-stage-gates,2026-12-25,uncommitted,ddu_slice,gpl,,,,,,,,the four flow gates each stopped a run on a bad input
005-slice-placement,2026-12-25,uncommitted,ddu_slice,place,-3.6,-62.4,-5.7,0,,8839,19225,12 P7 (area: cells taps and SRAMs); 47.1% placed; all setup misses on scan_en (flow only); functional worst +131 ps; GR estimate no overflow
