run,date,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
stitch_1,2026-12-24,failed,stitch,,,,,,,,chain 2 ended on a synchronizer first stage; end move fixed
stitch_2,2026-12-24,passed,stitch,,,,,,,,8 chains of 1185 or 1186 cells; register segment and lockup latch on chain 3
cts_1,2026-12-24,stopped,cts,-25.3,,-163.1,,,,,hold margin 15 ps found 6160 endpoints; stopped and margin lowered to 5 ps
cts_2,2026-12-24,failed,cts,7.0,0.0,1.5,,,,,met at SS and FF; stopped in its latency report (report_clock_latency takes -scenes)
cts_3,2026-12-24,dropped,cts,5.2,0.0,-8.9,,,8501.8,,larger sink clusters; 5514 hold buffers and FF hold missed
cts_4,2026-12-24,passed,cts,7.0,0.0,1.5,,,8632.9,68894,3823 hold buffers (3.23% of cell area); core_clk SS insertion 304 to 356 ps and skew 52 ps
route_1,2026-12-24,failed,route,-37.2,-9026.8,-0.2,0,,,,global route only; detailed_route refused -bottom_routing_layer
route_2,2026-12-24,stopped,route,-8.6,-134.6,2.3,0,48,,,repaired on global routes; detailed route stalled at 48 violations in passes 6 to 8 and was stopped
cts_5,2026-12-25,dropped,cts,11.5,0.0,1.1,,,7599.7,,20-context placement with the first tree script; SRAM pins on leaf nets made core_clk SS insertion 293 to 366 ps and skew 72 ps; 3572 hold buffers (3.43%)
cts_6,2026-12-25,passed,cts,11.2,0.0,3.3,,,7581.4,,each SRAM clock pin on its own BUFx8; core_clk SS insertion 293 to 351 ps and skew 58 ps (midway early and late); 3259 hold buffers (3.13%)
cts_try_a,2026-12-25,dropped,cts,,,,,,,,sink clusters at most 25 um across; core_clk SS insertion 389.8 ps late arrival and skew 77.6 ps
cts_try_b,2026-12-25,dropped,cts,,,,,,,,no level balancing; core_clk SS insertion 379.4 ps and skew 64.0 ps
cts_try_c,2026-12-25,dropped,cts,,,,,,,,clock gates fed through buffers of their own; core_clk SS insertion 403.1 ps and skew 83.9 ps
cts_try_d,2026-12-25,passed,cts,,,,,,,,every clock buffer and gate SLVT; core_clk SS insertion 314.6 ps late arrival and skew 48.3 ps before repair
cts_7,2026-12-25,passed,cts,20.2,0.0,2.9,,,7518.8,,SLVT tree and scan links in hold repair; core_clk SS insertion 314.4 ps and skew 49.6 ps (clock report, placement parasitics); 2584 hold buffers (2.51%); SLVT 17.9% of cells
route_3,2026-12-25,stopped,route,14.5,0.0,3.4,0,0,,,detailed route clean after 7 passes (33 min); check_antennas then ran 40 min on one thread without finishing and the run was stopped before writing the database
route_4,2026-12-25,passed,route,14.5,0.0,3.4,0,0,,,same route without check_antennas; figures after repair on global routes
eco_1,2026-12-25,passed,eco,9.2,0.0,-0.2,,0,,,extracted route missed FF hold by 0.2 ps at one endpoint; 14 cells changed and 28 nets rerouted clean
final_1,2026-12-25,passed,final,10.2,0.0,2.1,,0,7524.1,54181,fill GDS DEF views and IR; flow's own timing with both corners loaded
signoff_1,2026-12-25,open,signoff,10.2,0.0,-4.3,0,0,7360.3,54181,whole sign-off in func shift capture at SS TT FF; open: hold in shift and capture at FF (2 endpoints -4.3 ps) and scan_en slew; own checks 238 passed
eco_2,2026-12-25,failed,eco,9.2,0.0,-0.2,,463,,,ECO in func then shift: repair_design put 416 buffers on scan_en and 14 hold buffers; detailed route stopped in its third pass on DRT-1231 at u_lists.next_msg[408]/SI; flow reverted to the single functional ECO
stitch_3,2026-12-25,passed,stitch,,,,,,,,scan enable tree of 425 buffers in 4 levels (root; one branch per chain region; 4 segments; a leaf per 24 pins); worst SE slew 117.2 ps and latest arrival 494.4 ps at SS on placement parasitics
cts_8,2026-12-25,passed,cts,16.6,0.0,5.0,,,7578.0,,tree repaired in func then hold in shift (44 endpoints) capture (4) and func again with gated registers timed; 2670 hold buffers (2.57%)
eco_3,2026-12-25,failed,eco,,,-6.9,,391,,,shift at FF on the signoff_1 routed database with clock gates timed: 27 hold buffers and nets of 518 cells freed; detailed route stopped in its third pass on DRT-1231 at u_ingest.gen_slice[1].slice_data[6]/SI
route_5,2026-12-25,passed,route,11.1,0.0,5.0,0,0,,,clean run at 6174e9c; figures after repair on global routes; detailed route clean (26.5 min)
eco_4,2026-12-25,passed,eco,7.6,0.0,0.5,,0,,,func shift and capture at SS and FF one corner a session on extracted wires; no violation so the routed database passed unchanged
final_2,2026-12-25,passed,final,7.3,0.0,0.5,,0,,,fill GDS DEF views and IR
signoff_2,2026-12-25,failed,signoff,6.8,0.0,0.5,0,0,7420.1,54700,run of make signoff from an empty build/ (see runs/signoff_2.rst); hold met in every mode; failed on build/flow/synth.v not built; 3 pins at 321.2 ps slew at SS; two stale pending rows
route_6,2026-12-25,passed,route,11.1,0.0,5.0,0,0,,,signoff_3; slew and capacitance repaired with a 20% margin on global routes (13 slew and 1 capacitance misses; 25 buffers; 3 resized); detailed route clean
eco_5,2026-12-25,passed,eco,6.8,0.0,0.6,,0,,,signoff_3; 7 passes in func shift and capture at SS and FF; no slew capacitance setup or hold miss so the routed database passed unchanged
eco_6,2026-12-25,passed,eco,7.6,0.0,0.5,,0,,,test of the ECO routing path on the signoff_2 routed database: 3 slew misses repaired; 7 cells changed and 440 nets routed clean in the first attempt
signoff_3,2026-12-25,passed,signoff,4.7,0.0,0.6,0,0,7423.5,54725,SIGNOFF PASS from one make signoff on an empty build/ at b5e5aa0; own checks 238 passed; scan shift; four state and handoff passed
release_1_0,2026-12-25,passed,signoff,4.7,0.0,0.6,0,0,7423.5,54725,signoff run --release on the signoff_3 database: SIGNOFF PASS with 29 checks passed and nothing open; make handoff and its self-tests passed
dense_1,2026-12-25,stopped,eco,-12.8,-143.6,17.6,0,0,6952.4,54588,dense derivative first layout at 013940b; density 0.68 raised to 0.69 by the placer; 0 global route overflow; routed clean; 47 slew misses at FF on one 104-load net left by repair_design; ECO load split added and tried by hand (0 misses after); stopped before final
signoff_4,2026-12-25,failed,handoff,17.8,0.0,0.6,0,0,7409.4,54598,make signoff at 9c41566 with both configurations: SIGNOFF PASS for the block (29 passed) and the derivative (28 passed; figures recorded); own checks scan shift and four state passed on both; the block hand-off step failed on a stamp race between the two makes; figures are the derivative's
signoff_5,2026-12-25,passed,signoff,17.8,0.0,0.6,0,0,7409.4,54598,make signoff at ab464f7 with both configurations: SIGNOFF PASS for the block and the derivative (29 passed each; lock and record included); own checks scan shift four state and hand-off passed on both; 13 steps passed; figures are the derivative's and the block's equal signoff_3
release_1_1,2026-12-25,passed,signoff,17.8,0.0,0.6,0,0,7409.4,54598,signoff run signoff/kirkbean_scm_dense.toml --release on the signoff_5 database: SIGNOFF PASS with 29 checks passed and nothing open; make handoff-self-test VARIANT=dense 6 passed
signoff_6,2026-12-25,failed,signoff,4.7,0.0,0.6,0,0,7423.5,54725,make signoff at c88a23f: SIGNOFF PASS for both releases with figures equal to signoff_5; both ECO 1 configurations failed on port_buffers alone (copied cones read 25 AXI inputs ahead of their port buffers) and the own chain checks on the ECO chain spread; stopped at the ECO hand-off; figures are the block's
eco1_block,2026-12-25,passed,eco,5.1,0.0,2.8,0,0,7471.4,55237,ECO 1 on the block's released database with the stage of 011a9ad: 1458 gates and 22 flops added and 972 gates removed; detailed route clean in one attempt; one repair pass (hold at FF); 54 minutes
eco1_dense,2026-12-25,passed,eco,12.5,0.0,0.8,0,0,7456.6,55105,ECO 1 on the derivative's released database with the stage of 011a9ad: 1458 gates and 22 flops added and 973 removed; detailed route clean at the second attempt after DRT-1231 (restarted by hand); no repair pass changed it
signoff_7,2026-12-26,passed,signoff,5.1,0.0,2.8,0,0,7471.4,55237,ECO steps of make signoff at 011a9ad: SIGNOFF PASS for kirkbean_scm_eco1 and kirkbean_scm_dense_eco1 (29 passed each; figures recorded); own checks scan shift and four state passed on both; hand-off rerun after the chain report fix; figures are the block ECO's
release_1_2,2026-12-26,passed,signoff,5.1,0.0,2.8,0,0,7471.4,55237,signoff run --release on both ECO 1 databases of signoff_7: SIGNOFF PASS kirkbean_scm_eco1 and kirkbean_scm_dense_eco1 (30 passed each with record compared and nothing open); make handoff and handoff-self-test passed on both; figures are the block ECO's
signoff_8,2026-12-26,failed,signoff,4.7,0.0,0.6,0,0,7423.5,54725,make signoff from an empty build at 743840f: SIGNOFF PASS kirkbean_scm and kirkbean_scm_dense (29 passed each; record compared; databases fce42cf6 and 5fd206b6 as in signoff_5) with own checks scan shift four state and hand-off passing on both; the block's ECO build failed because both ECO builds synthesized in build/eco1/orfs side by side; stopped during the derivative's ECO route; figures are the block's
signoff_9,2026-12-26,passed,signoff,5.1,0.0,2.8,0,0,7471.4,55237,make signoff SIGNOFF_PART=eco at 17821cb on the build of signoff_8: SIGNOFF PASS kirkbean_scm_eco1 and kirkbean_scm_dense_eco1 (30 passed each; record compared); databases e532c484 and 051ed368 as in signoff_7; the derivative's patch route restarted by flow/eco1.sh after DRT-1231; own checks scan shift four state and hand-off passed on both (15 of 15 steps); figures are the block ECO's
signoff_10,2026-12-26,passed,signoff,5.1,0.0,2.8,0,0,7471.4,55237,make signoff from an empty build at ddec48a: SIGNOFF PASS kirkbean_scm and kirkbean_scm_dense (29 passed each) and kirkbean_scm_eco1 and kirkbean_scm_dense_eco1 (30 passed each) with record and lock compared; databases fce42cf6 5fd206b6 e532c484 051ed368 as in signoff_5 and signoff_7; own checks scan shift four state and hand-off passed on all four (28 of 28 steps) in 4 h 0 min; figures are the block ECO's
eco2_block,2026-12-26,passed,eco,4.7,0.0,2.5,0,0,7508.8,55620,ECO 2 on the block's ECO 1 database (e532c484) with the stage of 70854d8: 1421 gates and 20 flops added and 1073 gates removed; detailed route clean in one attempt; two repair passes (slew at SS and hold at FF); 54 minutes; database 4a88ff16
eco2_dense,2026-12-26,passed,eco,0.8,0.0,1.5,0,0,7493.6,55482,ECO 2 on the derivative's ECO 1 database (051ed368) with the stage of 70854d8: 1421 gates and 20 flops added and 1076 removed; detailed route clean in one attempt; two repair passes (slew at SS with one DRT-1231 restart by the loop and hold at FF); 66 minutes; database 73773eed
signoff_11,2026-12-26,failed,signoff,4.7,0.0,2.5,0,0,7508.8,55620,make signoff SIGNOFF_PART=eco2 with --record at b20d738: SIGNOFF PASS kirkbean_scm_eco2 and kirkbean_scm_dense_eco2 (29 passed each); own checks scan shift and four state passed; both hand-offs failed at the IR map which took ECO 1's database hash from the report; figures are the block ECO 2's
signoff_12,2026-12-26,passed,signoff,4.7,0.0,2.5,0,0,7508.8,55620,make signoff SIGNOFF_PART=eco2 with --record at 8147aaf on a build made from empty in the same session (released and ECO 1 databases fce42cf6 5fd206b6 e532c484 051ed368 as in signoff_10): SIGNOFF PASS kirkbean_scm_eco2 and kirkbean_scm_dense_eco2 (29 passed each); databases 4a88ff16 and 73773eed; own checks scan shift four state and hand-off passed on both (15 of 15 steps) in 28 min; figures are the block ECO 2's
release_1_3,2026-12-26,passed,signoff,4.7,0.0,2.5,0,0,7508.8,55620,signoff run --release on both ECO 2 databases of signoff_12 at 8147aaf: SIGNOFF PASS kirkbean_scm_eco2 and kirkbean_scm_dense_eco2 (30 passed each with record compared and nothing open); make handoff (in signoff_12) and handoff-self-test passed on both; figures are the block ECO 2's
