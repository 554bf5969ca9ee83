run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
flow-01,early IR at floorplan,,,,,,9324.0,64262
flow-02,detailed placement (failed),,,,,,,
flow-03,placement,55.3,0.0,-4.6,0,,9767.9,69204
flow-04,placement (grid trial),94.9,0.0,-4.1,0,,9753.7,69185
flow-05,placement,47.8,0.0,-4.1,0,,9751.3,69292
lanes-2,placement (LANES = 2 trial),70.1,0.0,-2.9,0,,8873.1,62687
lanes-3,placement (LANES = 3 trial),38.9,0.0,-4.8,0,,9249.6,65124
backend-01,GDS (whole sign-off),40.6,0.0,8.7,0,0,9360.5,69073
backend-02,GDS (timing sign-off),56.6,0.0,7.9,0,0,9292.7,68194
backend-03,GDS (whole sign-off),42.1,0.0,7.5,0,0,9304.9,68215
views-01-readback,hand-off views read back (two-instance top),90.2,0.0,7.2,,,,
signoff-1.0,GDS (whole sign-off with the record),63.0,0.0,8.2,0,0,9304.9,68215
release-1.0,GDS (release sign-off from a clean clone),63.0,0.0,8.2,0,0,9304.9,68215
eco1-start,1.0 database rebuilt for ECO 1 (DEF and netlist equal to release-1.0),,,,,,,
eco1-layout,ECO 1 routed (flow timer),27.2,0.0,7.4,0,0,9410.8,69250
eco1-signoff,ECO 1 whole sign-off with the record (FAIL: exceptions goals faults),35.3,0.0,8.1,0,0,9410.8,69250
eco1-signoff-fix,checks fixed after eco1-signoff (exceptions pass; faults 10 of 11),,,,,,,
eco1-faults,faults of 1.1 (11 of 11),,,,,,,
eco1-tree-1.0,signoff/expander.toml on the 1.1 tree (lock design rebuilt pass; equiv fails on the 782 ECO changes),,,,,,,
release-1.1,release sign-off of 1.1 from a clean clone (FAIL: goals open and record stale),35.3,0.0,8.1,0,0,9410.8,69250
eco1-record,record renewed for exceptions (33) and max_delays_ns (11.25),,,,,,,
eco1-layout2,ECO 1 with the port gate on rst_n and the touched nets routed alone (flow timer),6.1,0.0,5.8,0,0,9404.5,69144
eco1-signoff2,whole sign-off of 1.1 with the record (FAIL: goals only for the pending row of the met rerouted-net goal),10.2,0.0,6.4,0,0,9404.5,69144
eco1-tree-1.0b,signoff/expander.toml on the tree of 62b4997 (lock design rebuilt pass; equiv fails on the 782 ECO changes),,,,,,,
release-1.1b,release sign-off of 1.1 from a clean clone of dea0284 (SIGNOFF PASS; own checks pass),10.2,0.0,6.4,0,0,9404.5,69144
eco2-layout,metal-only ECO 2 on the layout of 1.1 (1 pin moved; 2 nets rerouted; flow timer),5.3,0.0,5.8,0,0,9404.5,69144
eco2-signoff,whole sign-off of 1.2 with the record (SIGNOFF PASS; own checks pass),7.9,0.0,6.4,0,0,9404.5,69144
eco1-tree-1.2,signoff/expander_eco1.toml on the tree of 4f4576c (lock design rebuilt frozen pass; equiv fails on ECO 2's outputs and two wrapper capture flops),,,,,,,
release-1.2,release sign-off of 1.2 from a clean clone of 4f4576c with make -j3 (not ended when committed),,,,,,,
views-03-readback,hand-off views of 1.2 read back at the two-engine top in five modes at SS TT FF (clocked groups +2.7/-28.2 ps; fails as listed on three bounds),,,,,,,
release-1.2b,release sign-off of 1.2 from a clean clone of 54c5bd8 with make -j3 (SIGNOFF PASS; own checks pass),7.9,0.0,6.4,0,0,9404.5,69144
eco3-idcode,IDCODE version 3 by a register stored inverted on the layout of 1.2 (2 pins; sign-off equiv and rtl report dr_shift[27] and [28] as differing; version 2 kept),,,,,,,
views-04-readback-1.2,hand-off views of 1.2 read back with sign-off's parasitics and the derived 1.0 ps tolerance (672 differences; J2 J3 J5 shown),,,,,,,
views-04-readback,new views from sign-off's parasitics on the layout of 1.2 (390 differences; models up to 25.1 ps pessimistic),,,,,,,
views-05-pessimism,models timed with a gate's inputs one at a time on the layout of 1.2 (166 differences; worst clocked groups +3.0/-4.1 ps),,,,,,,
eco3-layout,metal-only ECO 3 on the layout of 1.2 (636 nets rerouted clear of the trunks; 56 trunks back on their rule; 0 um inside the rule spacing; sign-off slack check),7.8,0.0,7.8,0,0,9404.5,69144
eco2-on-1.3,signoff/expander_eco2.toml on the tree of 1a7b5e1 (lock design rebuilt frozen equiv pass; goals fail on 694 nets rerouted against 1.1),,,,,,,
eco3-signoff,whole sign-off of 1.3 (make signoff on 29966fe: 31 passed, record missing; then --record: SIGNOFF PASS; own checks pass),7.8,0.0,7.8,0,0,9404.5,69144
eco4-bench,bench cases for D1 to D4 (each fails on the RTL of 1.3 and passes on 1.4 at LANES 2 and 4; all twelve runs pass on 1.4),,,,,,,
eco4-layout,functional ECO 4 on the layout of 1.3 (3 pins moved and 17 cells copied; 19 added and 8 removed; 57 nets routed in one pass; no routed repair; trunk spacing 0 um),-5.5,-5.5,7.1,0,0,,
eco4-signoff,whole sign-off of 1.4 (make signoff on f4e3e18: 31 passed, record missing; then --record: SIGNOFF PASS; own checks pass),7.1,0.0,7.7,0,0,9406.5,69155
views-07-readback,read-back of the 1.4 views at a top with a port for each engine (80 differences against 1.0 ps; 12 kinder on the main-tree views and 10 on the released ones; first read with the top of 1.3: 142),,,,,,,
mutants-01,proofs of mutants 7 and 8 (5 cases proved unbounded; 4 bad cases fail with a trace; mutant 8 caught by 7 of 12 bench runs at LANES 4),,,,,,,
release-1.4,release sign-off of 1.4 from a clean clone (make signoff --release on cbe278a: all but rebuilt; hand-off renewed in 05dc1af; signoff --release on the same build: SIGNOFF PASS 32 passed; own checks pass),7.1,0.0,7.7,0,0,9406.5,69155
