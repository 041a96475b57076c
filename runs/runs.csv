run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
001-slice-scan-enable-budget,2026-12-24,uncommitted,ddu_slice,place,-3714.2,-12312784.0,,,,,,scan_en had a cfg_clk input delay of 4500 ps under the 1111 ps crossing bound; removed
002-slice-bank-straps,2026-12-24,uncommitted,ddu_slice,pdn,,,,,,,,110 M4-M5 vias lost at bank 0; bank pairs S/2 apart and M5 offset from the banks gave 0
003-slice-side,2026-12-24,uncommitted,ddu_slice,place,-15.9,-1252.9,-2.4,,,8836,19155,trial at 11 P7 (area: cells taps and SRAMs); 56.0% placed and 57.7% to 60.7% routed estimate; side stays 12 P7
004-slice-stage-gates,2026-12-25,uncommitted,ddu_slice,gpl,,,,,,,,the four flow gates each stopped a run on a bad input
005-slice-placement,2026-12-25,uncommitted,ddu_slice,place,-3.6,-62.4,-5.7,0,,8839,19225,12 P7 (area: cells taps and SRAMs); 47.1% placed; all setup misses on scan_en (flow only); functional worst +131 ps; GR estimate no overflow
top-1-test-input-budget,2026-12-24,uncommitted,ddu_top,place,-4022.9,-33224008.0,,,,,,test_mode had a cfg_clk input delay of 4500 ps under the 1111 ps cfg-to-core crossing bound; test inputs now timed against core_clk only; stopped at the constraint gate
top-2-first-placement,2026-12-25,uncommitted,ddu_top,place,-286.0,-251845.0,-0.2,,,11599,72707,RTL with INGRESS_DEPTH 8 and OUT_DEPTH 16; worst paths start at test_mode (444 ps outside); functional view -173.7 ps; slice pins untimed (no slice Liberty)
top-3-placement,2026-12-25,uncommitted,ddu_top,place,-19.2,-6871.9,0.1,,,11589,72717,same netlist as top-2; test inputs at 0 ps outside and repair_timing with its last pass; worst path room check to ingress queue write; slice pins untimed (no slice Liberty); area is the top's cells
006-slice-scan-enable-tree,2026-12-25,uncommitted,ddu_slice,place,28.6,0.0,-4.5,0,,8825,19212,scan_en rebuilt as a 272-buffer tree: placed -0.7 to +28.6 ps and GR -131 to +10.5 ps on one netlist; worst now out_release to credits
top-4-placement,2026-12-25,uncommitted,ddu_top,place,-16.4,-336.4,-0.1,,,11467,70046,latest RTL through make top-report; 85 failing endpoints all inside ingress queue 3 (tail pointer to entry write); slice pins untimed (no slice Liberty); area is the top's cells
007-slice-placement,2026-12-25,uncommitted,ddu_slice,place,17.2,0.0,-4.7,0,,8824,19181,pins grouped by bus; 46.9% placed; GR estimate -1.5 ps on out_release to credits[4] (RTL); present flow state
top-5-route-estimate,2026-12-25,uncommitted,ddu_top,global route estimate,-307.9,-108884.1,,71441,,11467,70046,top-4 database; three congestion rounds; overflow mostly on M2 and M4 in the spine and in gcells of no capacity inside slice outlines; not routable as placed
008-slice-views,2026-12-25,uncommitted,ddu_slice,place,110.1,0.0,-5.8,,,8824,19334,chain rerun on the RTL with registered credit sums; abstract and slow/fast/typical models one corner a session; worst core_rst_n to age_due
009-slice-clock-tree,2026-12-25,uncommitted,ddu_slice,cts,29.3,0.0,6.3,,,9148,22603,trees from M5 wire RC; banks hung on register leaves; 2658 hold buffers from the clock-gate spread; insertion 193 to 274 ps; skew 81 ps
010-slice-global-route,2026-12-25,uncommitted,ddu_slice,grt,1.0,0.0,4.0,0,,9158,22744,no overflow (18.9% used); 141 hold buffers; worst core_rst_n to age_due; bank 3 clock slew 65.8 ps at SS
top-6-placement-regions,2026-12-25,uncommitted,ddu_top,global route estimate,-299.5,-901363.5,0.4,356304,,11520,70579,current RTL with placement regions (output side east; ingress queues of columns 2-3 in the south gap) and new layer capacities; top-4 netlist 81268 without and 450017 with regions; regions made routing worse; placed WNS -11.8 ps
011-slice-final,2026-12-25,uncommitted,ddu_slice,gds,32.8,0.0,5.1,0,0,9159,22755,routed in 8.4 min with 0 markers; ECO of 10 hold buffers and one slew buffer on the routed database; 48.68% routed; GDS by KLayout with empty SRAM cells
top-7-slice-views,2026-12-25,uncommitted,ddu_top,global route estimate,-148.7,-52503.1,-0.2,77695,,11518,70633,current RTL on the slice's LEF and slow/fast Liberty; placed WNS -51.7 ps (u_slice_3/in_ready to ingress queue 3) and TNS -9.43 ns; no regions; spine cannot carry the output side; 68168 synth cells over the 32000 ceiling
top-7-slice-views-rerun,2026-12-25,uncommitted,ddu_top,place,-69.6,-16621.6,-0.1,,,,70729,make top-place top-report from the floorplan with the committed scripts and the routed slice's views; worst u_slice_3/in_ready to ingress queue 3 in_valid; route estimate not run
top-8-taller-spine,2026-12-25,uncommitted,ddu_top,global route estimate,1.9,0.0,1.2,0,,14213,87874,spine 4.5 P7 and keep-out gap 8 P7 (die 679.68 x 339.84 um); 16-entry ingress queues; route estimate overflow 0 and setup +12.7 ps; M6 opened over the slices on the top-7 placement gave 82027 (dropped)
top-8-final-placement,2026-12-25,uncommitted,ddu_top,global route estimate,-2.7,-3.6,1.4,0,,14228,87917,same as top-8 with the keep-out 4 um east (one bump lost) and the slice views of run 012; floorplan check passes every top item; the back end starts here
012-slice-pin-width,2026-12-25,uncommitted,ddu_slice,gds,33.3,0.0,5.0,0,0,9159,22754,north-edge M5 pins 0.024 um wide on the same tracks (M5.W.3 gone in the 40 windows checked); rerun floorplan to views at 4 threads; routed 17.1 min with 0 markers; ECO 9 hold and 1 slew buffer; whole sign-off: every check passes except mutants 60% (open) and five stale pending rows
013-slice-gate-tree,2026-12-25,uncommitted,ddu_slice,cts,40.0,0.0,5.2,,,9434,26566,trial with the 36 clock gates hung on the register tree: all on one net (38 loads and 197 ps slew at the gates); gated registers 100 ps late; 6641 hold buffers against 2658; not kept
top-9-clock-tree-trials,2026-12-25,uncommitted,ddu_top,cts (tree only),,,,,,,,four tree-only trials on copies of the top-7 and first 4.5 P7 placements; stock macro/register split with the slices insertion delay clocked top registers at up to 1047 ps (351 ps skew); -no_insertion_delay with ICGx3 gave branch means 630 to 707 ps (p10 to p90); test_mode and scan_en crossing paths unmeetable after the tree
top-10-clock-tree,2026-12-25,uncommitted,ddu_top,cts,-21.3,-236.2,-84.1,,,16527,110459,final 4.5 P7 placement; own slice H trees for core_clk and cfg_clk; ICGx3; 2857 branch balance stages to the 90% quantile; 237 gate enable stages; setup figures with scan_en and test_mode low (-654.7 ps with them free); 15770 hold buffers leave 2393 misses (crossbar write_key to the late u_beat_merge stage-gate branch); slowest clock pin 69.4 ps at SS
top-11-global-route,2026-12-25,uncommitted,ddu_top,grt (hold repair running),-15.8,,-111.4,0,,,,run 1 stopped at GRT-0229 (edge usage 65535 in incremental repair: router underflow) so the stage repairs without incremental mode and routes again in full; run 3 on the top-10 run 4 tree: overflow 0 in 6 min; functional setup -77.5 ps on 613 endpoints before repair and -15.8 ps on 20 after (non-incremental repair ran clean); hold repair on 7282 endpoints still running at the end of the session
top-12-hold-delay-cells,2026-12-25,7c154f7,ddu_top,hold,-25.9,-432.1,8.0,,,,117517,top-10 run 4 tree; HB4xp67 chains at 6476 endpoints below 10 ps (7053 cells) then repair_timing -hold; functional setup with scan_en and test_mode low; 7 min
top-13-slice-clock-trunk,2026-12-25,fbae39b,ddu_top,grt,-17.2,,-37.9,0,,,,run 1 without the trunk: slices' core_clk at 736 ps (SS) and setup -166.9 ps; run 2 with 22 trunk repeaters: setup -82.1 ps on 705 endpoints before repair and -17.2 ps on 30 after; hold -37.9 ps after the second full route; machine stopped before grt.odb was written
top-14-rebuild-and-route,2026-12-25,0176db7,ddu_top,route,-85.6,-6547.2,-20.8,0,14,17437,119289,whole flow again from synthesis on a new machine (slice identical to run 012 and its whole sign-off passes); GR overflow 0 with functional setup -35.8 ps and hold -37.9 ps; detailed route 73 min at 14 threads leaves 14 M6 markers at west pins against the grid's straps (floorplan fix 85afdfc not yet routed); routed figures are extracted and before the ECO; ECO run 1 stopped at RSZ-0089; ECO run 2 repaired setup and hold in its session (new nets unextracted) and was stopped in its detailed route at the end of the session (491 markers after iteration 1)
top-15-pin-fix-rebuild,2026-12-26,69a47b8,ddu_top,route,-59.1,-2646.6,-27.7,0,0,17454,119677,whole flow again on a new machine with the pin fix; second global route after repair 347 overflow at 15% held back on M4-M7 and 0 at 5%; detailed route 0 markers in 39 min; routed figures extracted and before the ECO; ECO runs 1 and 2 (commits 2935b56 and fce5853) stopped at DRT-1231 at untouched SE pins; run 3 (402ef3f: nets beside changed cells rerouted and a retry) passed its first route iteration with 28034 markers and was stopped unfinished
top-16-eco-rounds,2026-12-26,94e12a9,ddu_top,signoff (whole run),-38.3,-1493,3.9,,0,17491.5,120019,"two ECO rounds on run top-15's routed top, each a repair on the extracted wires and a full reroute (0 markers); round 1 final -98.6 ps (slew buffers behind weaker cells, 186 slew misses), round 2 final -27.8 ps in its report; whole sign-off run SIGNOFF FAIL: 21 pass incl. drc and lvs; setup -38.3 ps at m_axis_tready, 3 slew pins, 2 port registers' skew, size; power and ir not run (SRAM named as a top macro, fixed); third round with tie split started beside it"
014-slice-side-130,2026-12-26,0c27c3c,ddu_slice,signoff (whole run),37.4,0.0,3.5,0,0,9142,25359,"side 130.68 um (484 rows) with M6 straps symmetric about the middle: 54.4% routed; gate-branch balance to 40 ps (38.2 ps at CTS estimates, 54.8 ps routed at SS, 2483 hold buffers against 2808); whole sign-off SIGNOFF FAIL on gatesim alone (bist run after the scan shift check, final netlist); sign-off setup +63.8 ps, hold +3.5 ps"
015-slice-signoff-pass,2026-12-26,c593d42,ddu_slice,signoff (whole run),37.4,0.0,3.5,0,0,9142,25359,"whole sign-off run of the slice of run 014 with the scan shift check that resets the ring and writes the configuration again: SIGNOFF PASS, 27 checks; sign-off setup +63.8 ps, hold +3.5 ps, 19.43 mW at TT (estimate)"
top-17-new-floorplan,2026-12-26,6ef59b5,ddu_top,eco (round 1),-30.2,-930.9,5.0,0,0,17440,115199,"top from synthesis on the 130.68 um slice with the closure fixes: placed +0.8 ps; tree 715 to 771 ps before 171 gate-enable stages, port registers within 21 ps of the mean; 18151 hold cells at endpoints; global route 0 overflow (5% held back on M4-M7) -15.6 ps; route 0 markers -92.6 ps; first incremental ECO round 0 markers -30.2 ps, hold +5.0 ps; not yet through final or sign-off (area and cells at global route)"
top-17-eco-signoff,2026-12-26,b171075,ddu_top,signoff (whole run),-27.8,-1122.2,4.8,0,0,17459,115311,"ECO with placement estimates under the extracted wires, wire split (12 buffers) and renamed nets: own estimate -17.2 ps, routed -27.8 ps (TNS -1.12 ns), hold +4.8 ps, 0 slew misses; a second round stops with GRT-0703, so the final reads round 1; whole sign-off SIGNOFF FAIL, 25 pass; open slack -27.839 ps (in_ready into the tail merge, F9) and clock slew 63.5 ps at TT on 11 pins; failed electrical (stale row only) and ir (supply points of the earlier die, regenerated); flat timing -26.5 ps, SLVT 7.42%, 27 scan chains, floorplan check fails on m_axis_tuser pins"
016-slice-rebuild,2026-12-26,6bfed29,ddu_slice,signoff (whole run),37.4,0.0,3.5,0,0,9142,25359,"slice rebuilt from synthesis into an empty build folder on a new machine with SLICE_THREADS=8 (44 min to GDS and views), for the top of run top-18: final report setup +37.4 ps, the same as run 014; whole sign-off run at commit 6bfed29 with -j 4 (2,645 s): SIGNOFF PASS, 27 passed, setup +63.8 ps, hold +3.5 ps, 19.43 mW at TT (estimate, typical-only SRAM view); its figures equal those of run 015, so runs/signoff.csv did not change"
top-18-read-late-queue,2026-12-26,4cc2412,ddu_top,cts (stopped in repair),-149.2,-58441.2,,,,16417.5,111075,"top from synthesis with the F9 ingress queue (commit 4a4339e) at TOP_THREADS=10: 112,155 cells at synthesis; first placement stopped (scan_en on a chain of about 60 buffers, -2,600.4 ps); with a scan_en tree placed at +8.8 ps setup and +0.6 ps hold, no in_ready path among the 25 worst; tree 737.0 to 806.7 ps at SS (69.7 ps skew, 9,312 balance stages); repair on the tree from -149.2 ps (547 endpoints) printed no progress in 85 min, a trial with the gate stages first from -81.8 ps none in 25 min; a full timing update on the tree takes 115 s (30 s with ideal clocks), one resize 7.8 s; a verbose trial on the tree database moved -149.2 to -101.2 ps in 27 iterations (about 30 s each), so the repair is slow, not stalled; stopped, nothing after the tree run"
top-19-tree-repair,2026-12-27,748bfbf,ddu_top,final (flow report),-31.1,-2901.9,-25.8,0,0,19524.0,137028,"top-18 placement of the F9 netlist with the tree stage balancing leaf nets inside each gate first (common delay above the gates, 3,740 stages against 9,312) and setup repair with CRPR off: tree stage +29.4 ps in 2,857 s (top-18 stopped in repair at -149.2 ps); hold chains counted before insertion (17,985 HB4xp67, hold stage 1,366 s); global route 0 overflow, 2,560 s; detailed route 0 violations, 4,617 s at 10 threads; extracted before the ECO -54.2 ps setup, -39.9 ps hold, a 270 um branch of the root clock net at 522 ps slew (F15); first ECO stopped with GRT-0703, the ECO without buffer removal read +31.5 ps on its estimates and routed with 0 markers in 3,475 s; final report -31.1 ps functional setup (TNS -2.90 ns), hold -25.8 ps on 139 endpoints; no whole sign-off"
top-20-eco-first-try,2026-12-27,2e4eea1,ddu_top,eco (router crashed),,,,0,,,,"run top-19's route stage, one ECO round with the nets of F12 renamed and extracted again in the round, clock repeaters (F15) and clock drivers ahead of the repair, setup margin 15 ps: the repair read +36.1 ps, the delay chains +25.7 ps, then repair_timing -hold put two delay cells on the m_axis_tready input (-47.6 ps, F2); the incremental route's first iteration ended with 4,945,559 violations and the router crashed (checkConnectivity, signal 11) after 3,282 s, because the extraction had rewritten every net's wire encoding (F16)"
top-20-eco-repair,2026-12-27,5bbadde,ddu_top,final (flow report),-37.2,-2393.5,5.7,0,0,19541.9,137179,"run top-19's route stage, two ECO rounds (SPEF renamed by script, clock repeaters and drivers first, setup margin 15 ps, hold chains on the branch where setup has room, no repair_timing -hold) at TOP_THREADS=10: round 1 own view +25.7/+5.1 ps, routed -46.0/+4.9 ps (key nets rerouted on M2 and M3, F17), 3,943 s; round 2 own view +36.8/+5.2 ps, routed -37.2/+5.7 ps, 3,235 s; final report -37.2 ps functional setup (TNS -2.39 ns), hold +5.7 ps with 0 failing, worst clock pin 59.2 ps at SS"
top-21-eco-two-rounds,2026-12-27,1c09d37,ddu_top,final (flow report),-1.8,-1.8,5.2,0,0,19541.4,137165,"run top-19's route stage, two ECO rounds at TOP_THREADS=12 with every changed net spanning 30 um or more globally routed on M4-M7 (clock type for that step only): round 1 routed -2.7 ps (run top-20: -46.0) on the same repair, round 2 +40.2 ps on its own terms and -1.8 ps routed on one endpoint behind key net net25676, laid again inside its old guides; no slew miss; 2,196 s and 2,153 s a round"
top-21-eco3-first-try,2026-12-27,68b267e,ddu_top,eco3 (stopped in repair),,,,,,,,"third round on round 2's routed top with the long wide nets (8 pins or more, 60 um or more) and their cells dont_touch: gate cloning connected a pin to a held net and the repair stopped with ODB-0373 after 450 s"
top-21-eco-layers,2026-12-27,4287f9e,ddu_top,final (flow report),18.2,0.0,5.2,0,0,19551.0,137169,"third round by sizing and Vt swaps only with the 19,472 cells of 1,174 long wide nets held (1,016 resized, 3 hold cells, 1,936 s): final report functional setup +18.2 ps, hold +5.2 ps with no failing endpoint, no slew or capacitance miss, 0 router markers, worst clock pin 69.6 ps at SS, SLVT 8.79%"
top-21-signoff,2026-12-27,589440a,ddu_top,signoff (whole run),18.2,0.0,5.0,0,0,19551.0,137169,"whole sign-off run of run top-21's final top with -j 13 (9,896 s): SIGNOFF FAIL, 27 passed (slack 30/30 with setup +18.221 ps and hold +5.029 ps, electrical, routing, sdc, constrained, exceptions, ir VDD 1.68% VSS 1.37%, power 202.73 mW estimate, drc, lvs, gatesim with BIST, mutants 30/30 and 20/20, bench, coverage, goals); clocks fails on one clock pin at TT (u_beat_merge.merged_last 63.452 ps, limit 60, F18); levels fails since the slice's whole runs predate the ingress queue text of commit 2e7a2cd; figures recorded in signoff.csv"
017-slice-signoff-rtl,2026-12-27,400b51e,ddu_slice,signoff (whole run),37.4,0.0,3.5,0,0,9142,25359,"whole sign-off run of the slice of run 016 on the present RTL (after the ingress queue text of commit 2e7a2cd), -j 12, about 1,100 s: SIGNOFF PASS, 27 passed, the same figures as runs 015 and 016 (runs/signoff.csv unchanged); made so that the top's levels check accepts the slice"
top-22-eco3-first-try,2026-12-28,acec2e6,ddu_top,eco3 (stopped in repair),,,,,,,,"uncommitted first form of the change of commit 2195597 on commit acec2e6: third round again from run top-21's second round with the slow clock pin moved first; the slacks printed after the move released the case analysis of scan_en and test_mode, so the setup repair ran on test-mode paths (2,819 endpoints, worst u_slice_7/cfg_rst_n -529.8 ps, 202 resized) and was stopped before routing"
top-22-clock-pin,2026-12-28,2195597,ddu_top,final (flow report),21.3,0.0,5.2,0,0,19551.0,137169,"third round again from run top-21's second round at 12 threads with u_beat_merge.merged_last's clock pin (69.6 ps at SS, 80 um from its leaf driver) moved to a leaf net of the same clock gate 12.8 um away: 1,016 resized, 3 hold cells, 0 router markers, 2,729 s; final report functional setup +21.3 ps, hold +5.2 ps with 0 failing, no slew miss, worst clock pin 58.4 ps at SS and none over 50 ps at TT"
top-22-signoff,2026-12-28,2195597,ddu_top,signoff (whole run),21.3,0.0,5.0,0,0,19551.0,137169,"whole sign-off run of run top-22's final top with -j 13 (13,610 s, beside CI and the start of the clean-checkout make signoff): SIGNOFF PASS, 29 passed (slack 30/30 with setup +21.309 ps and hold +5.029 ps, clocks 16/16, electrical 13/13, routing 6/6, sdc, constrained, exceptions, ir VDD 1.68% VSS 1.37%, power 202.73 mW estimate, drc, lvs, gatesim with BIST, mutants, bench, coverage, goals 4/4, levels); figures recorded in signoff.csv"
018-slice-rtl-mend,2026-12-28,83aa0b7,ddu_slice,signoff (whole run),34.8,0.0,3.5,0,0,,,"slice from synthesis on the RTL of commit 83aa0b7 (F19 to F21: BIST start dropped during BIST, follower and marker join at the tracker, 6-bit output credit at 32) with SLICE_THREADS=8, 29 min to GDS and views: final report setup +34.8 ps, hold +3.5 ps, 0 router markers; whole sign-off run with -j 5 (1,804 s): SIGNOFF PASS, 27 passed, setup +96.8 ps, hold +3.5 ps, 19.47 mW at TT (estimate, typical-only SRAM view), IR VDD 0.261% VSS 0.277%, mutants 30/30 and 20/20; a first try on the follower rule alone was stopped in detailed route when the marker join was added"
top-23-rtl-mend,2026-12-28,4cc0b4f,ddu_top,eco (first round),-39.6,,5.0,0,0,,140327,"top from synthesis on the RTL of commit 83aa0b7 with the flow of commit 2195597 (10 threads, 12 for the ECO rounds): tree stage -30.2 ps functional setup (u_merger.select_valid to queue_remove, 245.6 ps of unbuffered wire), global route 0 overflow and -31.0 ps, detailed route 0 violations, first ECO round -39.6 ps setup and +5.0 ps hold; stopped in the second ECO round at the end of the session and not continued, since the merger changes again"
top-24-merger-window,2026-12-29,54c10bf,ddu_top,"eco (first round, stopped)",-365.9,-101480.9,-64.3,0,0,,193802,"top from synthesis on the RTL of commit 54c10bf (merger five-entry window, F22) with queue_remove registers moved to their D drivers: 141,040 cells at synthesis, placement report -0.7 ps, hold stage -63.2 ps setup and +8.0 ps hold, global route 0 overflow and -2.0 ps in its own CRPR-off view but 9,784 delay cells from its hold repair (10,247 s); detailed route 0 violations, route report -365.9 ps setup and -64.3 ps hold, top registers' clock 777.1 to 1,052.7 ps: the tree had hung 28 balance-stage inputs 100 to 165 um from one builder BUFx12 (317 ps slew on placement estimates, 627 ps on global route estimates, 552 ps routed; F15); first ECO round -399.5 to -72.6 ps on its own terms, stopped in its route; replaced from the tree by run top-25 (commit 544be74)"
top-25-tree-repeaters,2026-12-29,544be74,ddu_top,global route (run continuing),-103.5,-5608.4,-33.0,0,,,186443,"top from run top-24's placement with the tree stage of commit 544be74 (clock pins over 80 ps on estimates get repeaters, branches balanced again; F15): 113 repeaters, 8,826 balance stages, skew over top registers and slice leaves 69.2 ps (top-24: 102.5); tree report -24.0 ps; hold stage 29,558 delay cells, +9.4 ps hold, -87.7 ps setup; global route 3,050 s (top-24: 10,247), 0 overflow, repair to -5.5 ps in its own view, 515 hold delay cells (top-24: 9,784); its report -103.5 ps setup and -33.0 ps hold, worst path m_axis_tready through two hold cells from repair_timing -hold (F2); detailed route started, cut by the session's end"
top-26-port-hold,2026-12-29,da59979,ddu_top,"eco (first round, route unfinished)",-146.9,-38154.9,-25.5,0,0,,187672,"top from run top-25's trunk stage with the hold and global route stages of commit a7d29e0 (repair_timing -hold with the input ports' shared nets held dont_touch; F2) and ECO rounds of commit da59979 (shared delay cells on failing setup paths become BUFx2), 12 threads: hold stage -24.7 ps setup (top-25: -87.7), +9.4 ps hold; global route 3,738 s, 0 overflow, report -132.2 ps setup through three delay cells one gate after m_axis_tready, -15.1 ps hold; detailed route 5,277 s, 0 violations, report -146.9 ps setup (u_merger.select_bank into the output data registers) and -25.5 ps hold on 124 endpoints; first ECO round -17.8 ps setup and +5.0 ps hold in its own view, its detailed route at 86 markers in its 12th iteration with one worker running alone for over 40 minutes when the runs were stopped"
top-27-rebuild,2026-12-30,03e5f4d,ddu_top,"tree (not ended, build folder lost)",,,,,,,,"top from synthesis on the RTL of commit 54c10bf with the flow of commit 2ecaaa6 at 10 threads, slice laid out again beside it with the settings of run 018: synthesis 296 s, floorplan 14.5 s, grid 127.6 s, placement 1,614 s; no report read; the build folder was lost with the machine while the tree stage ran, so nothing else of the run is known"
top-28-rebuild,2026-12-31,03e5f4d,ddu_top,"tree (not ended, build folder lost)",,,,,,,142375,"top from synthesis again (run top-27 lost with its build folder) on the RTL of commit 54c10bf with the flow of commit 2ecaaa6, 10 threads to trunk and 12 from hold; slice rebuilt first with run 018 settings, final report equal to run 018 (+34.8 ps, +3.5 ps, SLVT 5.14%, 0 markers); synthesis 621 s, 141,040 cells; placement 2,277 s, 142,375 cells (both as run top-24); tree passes equal to run top-25 (112 repeaters, 8,826 balance stages); each gated-branch balance 8 to 17 min, one insert_buffer a stage; a trial reading all arrivals first took 910 s against 1,023 s and balanced worse, not taken; setup repair after the tree began at -175.1 ps on 10,112 endpoints"
top-29-rebuild,2027-01-01,3bacd80,ddu_top,hold (global route not ended),-24.7,-150.6,9.4,,,,186446,"top from synthesis again on the RTL of commit 54c10bf with the flow of commit 2ecaaa6, 10 threads to trunk and 12 from hold; build folder kept but held only slice to global placement and top to its grid; slice rebuilt (3,223 s), final report equal to run 018 (+34.8 ps, +3.5 ps, SLVT 5.14%); synthesis 141,040 cells; placement 2,799 s, 142,375 cells; tree 9,894 s (top-25: 7,644), report -24.0 ps setup and -80.9 ps hold, skew 69.2 ps, all equal to run top-25; trunk 1,026 s, -22.1 ps; hold 1,982 s, 29,575 delay cells, 186,446 cells, report -24.7 ps setup and +9.4 ps hold, equal to run top-26; global route started at 09:39 UTC and stopped unfinished after about 17 minutes, since it could not end within the session; hold.odb kept"
