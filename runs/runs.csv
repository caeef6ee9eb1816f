run,commit,stage,tier1_slots,wns_setup_ps,tns_setup_ns,wns_hold_ps,overflow,drc,cell_area_um2,cells,note,record
01,0605653,synthesis,3,+18,0,,,,2187,11729,trial synthesis; slack is the synthesis estimate,01_trial_synthesis.rst
01,0605653,synthesis,4,0,0,,,,2316,12442,trial synthesis; slack is the synthesis estimate,01_trial_synthesis.rst
01,0605653,synthesis,5,+2,0,,,,2444,13187,trial synthesis; slack is the synthesis estimate; chosen,01_trial_synthesis.rst
02,3fa93b8,detailed placement,5,-209.5,-106.7,-11.5,,,2832,,scan_en timed at 1 GHz in the flow constraints,02_first_placement.rst
03,a5395b4,detailed placement,5,+79.8,0,-11.5,,,3026,,scan_en given the shift mode's budget,02_first_placement.rst
04,909ea27,routed (flow extraction),5,+109.5,0,+4.6,0,0,3251,18354,first route to GDS; flow's own extraction,04_first_route_and_signoff.rst
05,909ea27,sign-off without function checks,5,+129.2,0,+4.0,0,0,3251,18354,sign-off extraction; 13 checks pass; net and cell name clash and unbuffered ports fail,04_first_route_and_signoff.rst
06,1b487d4,sign-off logic timing electrical,5,+107.6,0,+7.8,0,0,,,port buffers and distinct SRAM clock root names; logic, parasitics, electrical, slack, crossings, clocks pass,04_first_route_and_signoff.rst
07,1b487d4,sign-off power and IR,5,,,,,,,,power 91.3 mW; IR drop 2.155% on VDD at a tier-3 SRAM (limit 2%),07_power_and_ir.rst
08,f7f1c4c,whole sign-off from a clean rebuild,5,+107.6,0,+7.8,0,0,3309,19433,SIGNOFF OPEN: 27 checks pass; ir open at 2.155%,08_clean_signoff.rst
09,f8ca255,whole sign-off from a clean rebuild,5,+93.1,0,+8.3,0,0,3324,19377,three stack columns on the 256x64 SRAMs; SRAM lead at a floor; balanced chains with lockup latches; SIGNOFF FAIL: record (power figure no longer measured); power and ir cannot run,09_closure_layout.rst
10,d34ed6c,whole sign-off from a clean rebuild with hand-off views and the release run,5,+93.1,0,+8.3,0,0,3324,19377,SIGNOFF OPEN: 27 checks pass; power and ir cannot run (tool); own IR check 1.045% on VSS; release run SIGNOFF FAIL on power and ir alone, 28 checks pass,10_release.rst
11,a9130e0 with a trial grid,trial: more stacks on the channel rails,5,+53.5,0,+8.4,0,0,,,flow report only; own IR check 1.155% on VDD at a clock buffer in the south strip (run 10: 1.045% on VSS); not kept,11_channel_stacks_trial.rst
12,f8f754e with the corrected limits,sign-off power and IR on the layout of run 10,5,,,,,,,,power 58.75 mW at SS (50.93 mW in the SRAMs); IR drop 1.048% on VSS and 0.949% on VDD; both pass,12_power_and_ir.rst
13,ed6d940 (release 1.0: b6120f0),whole sign-off from a clean rebuild with hand-off views and the release run,5,+93.1,0,+8.3,0,0,3324,19377,SIGNOFF PASS: 29 checks; release run SIGNOFF PASS; power 58.75 mW; IR 1.048% on VSS; all own checks and view checks pass,13_release.rst
14,910ff7d to 572fc41 (development build),ECO of release 1.1 on run 13's layout and its sign-off,5,+93.0,0,+8.3,0,0,3333,19446,69 cells added and 0 moved; 30 sign-off checks pass and record not yet written; own and view checks pass; R to D budget corrected to 30 ps,14_type_disable_eco.rst
15,ce30e18 (record: 6b7a317),fresh clone: releases 1.0 and 1.1 with views and release runs,5,+93.0,0,+8.3,0,0,3333,19446,1.0: SIGNOFF PASS 29 checks and release run PASS 30; 1.1: SIGNOFF PASS 30 checks and release run PASS 31; all own and view checks pass,15_release_1_1.rst
16,81827dd to 00ed699 (development build),first layout of the type disable from RTL; pins placed anew; whole sign-off,5,+119.5,0,+0.45,0,0,,,SIGNOFF FAIL on rebuilt and record only (views and figures still of the earlier releases); 172 of 253 pins moved; power at 595 keys/us 58.21 mW,16_first_layout_from_rtl.rst
17,39326c9 and 14b9c33 (development build),layout from RTL with release 1.0's pins; whole sign-off,5,+51.7,0,+8.1,0,0,3308,19209,first pass: electrical failed on 2 slews after the routed-database repair (mended in 14b9c33); second: SIGNOFF FAIL on rebuilt and record only; all own and view checks pass; power at 595 keys/us 57.91 mW,17_pin_plan_layout.rst
18,225df6b (record: e570134),fresh clone: release 1.2 with views and the release run,5,+51.7,0,+8.1,0,0,3308,19209,SIGNOFF PASS 28 checks (lock not applicable outside the project folder) and release run PASS 30; all own and view checks pass; power 57.91 mW at 595 keys/us and 58.92 mW at full rate,18_release_1_2.rst
19,f6d1698 to 1e84c26 (development build),first layout with the SRAM clock gates; whole sign-off and full-rate power and IR,5,+126.0,0,+9.0,0,0,3298,18984,SIGNOFF FAIL on rebuilt and record only (views not yet written and figures of release 1.2); all own and view checks pass after the hand-off SDC reference mend; power at 595 keys/us 37.14 mW and 57.31 mW at full rate,19_sram_clock_gates.rst
20,01073c3 (record: 0433bcb),fresh clone: release 1.3 with views and the release run,5,+126.0,0,+9.0,0,0,3298,18984,SIGNOFF PASS 29 checks with every own and view check and the full-rate power and IR run; release run PASS 30; power 37.14 mW at 595 keys/us (goal 42.1) and 57.31 mW at full rate,20_release_1_3.rst
21,8d104d8,trial: release 1.3 RTL and flow at 0.833 ns to global route (detailed route stopped on the SRAM clock lead check),5,+23.2,0,-0.0,0,,3291,18620,flow figures after repair at global route; +14.8 ps setup and -7.5 ps hold at detailed route on the flow extraction; early sign-off of the 1.2 GHz grade PASS 5 checks,21_trial_1g2.rst
22,c35212a (testbench bbfbfd1 to cf8eeed) on run 20's build,function checks and power of release 1.3 at 1.0 GHz with the testbench corrected for any clk period,5,,,,,,3298,18984,SIGNOFF PARTIAL 9 checks passed (bench gatesim coverage mutants placement power goals); power 37.14 mW and coverage and mutants as run 20; every run passes at 0.8 0.833 1.0 and 1.25 ns with latency 4,22_testbench_any_period.rst
23,c35212a on run 20's build,release 1.3 layout under the 1.2 GHz configuration: sign-off power at 595 and power and IR at 1200 keys/us,5,,,,,,3298,18984,power 37.65 mW at 595 keys/us (goal 42.1; 37.14 at 1.0 GHz) and 68.35 mW at 1200; IR VDD 1.25% VSS 1.30%; every SRAM 3.27 mW or more,23_power_at_1g2.rst
24,53be883 and fbec74b,fresh clone: make signoff of this tree at 1.0 GHz and a whole sign-off after recording the latency figure,5,+126.0,0,+9.0,0,0,3298,18984,make signoff: all but record (new figure bench_latency_cycles) passed with release 1.3 figures and views rebuilt equal; whole run at fbec74b SIGNOFF PASS 30 checks,24_main_signoff.rst
25,6abb655 (RTL 0ff7aa7),release 1.4 first layout at the 1.2 GHz constraints; whole sign-off under both configurations,5,+69.4,0,+7.8,0,0,3353,18891,sign-off setup +69.4 ps at 1.2 GHz and +199.7 ps at 1.0 GHz; hold +7.8 ps; both runs failed only rebuilt and record; power 38.00 / 37.46 mW at 595 keys/us; SRAM lead 15.9 to 33.8 ps at FF,25_first_layout_1g2.rst
26,903353c (record f2b9465),release 1.4: fresh clone make signoff --record under both configurations; release runs under both,5,+69.4,0,+7.8,0,0,3353,18891,SIGNOFF PASS at 1.0 GHz (setup +199.7 ps) and 1.2 GHz (+69.4 ps) with 29 checks each; every own check at each grade and every view check; power 37.46 / 38.00 mW at 595; full rate 68.85 mW at 1200 with drop 1.72%; latency 4,26_release_1_4.rst
27,a76227f (views a1f99dd),release 1.5 first layout with spare cells; make signoff-checks under both configurations,5,+46.1,0,+8.0,0,0,3445,19973,61 spare clusters (854 cells); sign-off setup +46.1 ps at 1.2 GHz and +213.1 ps at 1.0 GHz; hold +8.0 ps; both runs failed only record (release 1.4's figures); two bad inputs mended after it; power 38.24 / 37.65 mW at 595,27_first_layout_spares.rst
28,f499cd5 (record 5994973),release 1.5: fresh clone make signoff --record under both configurations; release runs under both,5,+46.1,0,+8.0,0,0,3445,19973,SIGNOFF PASS at 1.0 GHz (setup +213.1 ps) and 1.2 GHz (+46.1 ps) with 29 checks each; release runs PASS 30 each; every own check with the spare tables and every view check; 61 spare clusters; power 37.65 / 38.24 mW at 595; full rate 69.05 mW at 1200 with drop 1.72%; LEF byte-equal to release 1.4,28_release_1_5.rst
29,7b65f54 (code of f818dab),release 1.6 ECO on release 1.5's routed database; make eco-signoff-checks under both release 1.6 configurations,5,+46.1,0,+8.0,0,0,3445,19973,53 spares taken (12 flops 41 gates) and 90 nets rerouted with no cell added removed moved or resized; both runs failed only record (release 1.5's figures); setup +213.1 / +46.1 ps; tier 1 R to D +46.4 ps at 1.2 GHz; power 37.66 / 38.24 mW at 595; full rate 69.05 mW drop 1.72%; every own check and view check passed; not yet recorded,29_miss_trap_on_spares.rst
30,51b5aae (record 772ee82),release 1.6: fresh clone make signoff --record (release 1.5 then 1.6) under four configurations; release runs under all four,5,+46.1,0,+8.0,0,0,3445,19973,SIGNOFF PASS of release 1.5 (29 checks each) and release 1.6 (30 each) at 1.0 and 1.2 GHz; release runs PASS under all four; layouts run 29's to the byte; setup +213.1 / +46.1 ps; tier 1 R to D +46.4 ps at 1.2 GHz; power 37.66 / 38.24 mW at 595; full rate 69.05 mW drop 1.72%; APB setup arcs of the models up to +46.0 ps; eleven broken RTL copies fail the patched bench,30_release_1_6.rst
31,59450c5 (code; views d069272),release 1.7 ECO on release 1.6's routed database; make eco3-signoff-checks under both release 1.7 configurations,5,+46.3,0,+8.0,0,0,3445,19973,one spare NAND2 taken and 5 nets rerouted with no cell added removed moved or resized; a first form on the wrong polarity failed equiv on slverr_q; both runs failed only record (no row yet); setup +213.3 / +46.3 ps; tier 1 R to D +46.4 ps at 1.2 GHz; power 37.66 / 38.24 mW at 595; full rate 69.05 mW; every own check and view check passed; the unmended flag fails the new test at four periods,31_queue_full_on_spares.rst
32,59450c5 (record 7a049bc),release 1.7: fresh clone make signoff --record (release 1.5 and 1.6 built as the base; release 1.7 signed off) under both release 1.7 configurations; release runs under both,5,+46.3,0,+8.0,0,0,3445,19973,SIGNOFF PASS of release 1.7 at 1.0 and 1.2 GHz (30 checks each); release runs PASS under both; layouts run 31's and run 30's to the byte; setup +213.3 / +46.3 ps; tier 1 R to D +46.4 ps at 1.2 GHz; power 37.66 / 38.24 mW at 595; full rate 69.05 mW drop 1.72%; one spare NAND2 on the insertion queue's error term; the unmended flag fails the new test,32_release_1_7.rst
