run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
100,2026-12-23,hibbing_amo,6b63023-dirty,place,-590.3,-810120.2,,,,96210,12027.9,ports re-placed by the flow's own pin placer; before setup repair; placeholder slice view
101,2026-12-23,hibbing_amo,6b63023-dirty,place,-187.2,-3444.5,,,,,,scripted pins fixed; after setup repair; scan_out and mem0 outputs fail
102,2026-12-23,hibbing_amo,6b63023-dirty,place,0.0,0.0,8.3,,,99761,12591.1,scan_out above its column and memory ports below their column; make place-top; placeholder slice view
103,2026-12-23,hibbing_amo,6b63023-dirty,global route preview,,,,236496,,99761,12591.1,first global route of run 102 without clock tree; hub and south margin overflow
104,2026-12-23,hibbing_amo,6b63023-dirty,place,-55.3,-3654.9,7.1,,,106045,12709.2,slice outline of its own placed layout (117.072 x 144.72); higher area price in setup repair; north row memory outputs fail
001,2026-12-23,amo_slice,f514aa9-dirty,place,115.0,0.0,-11.9,,,28333,7295,stand-in netlist for the scripts; channel rows removed after DPL-0033; not the design
002,2026-12-23,amo_slice,f514aa9-dirty,synth,-71,,,,,36014,7687.8,first RTL synthesis at TABLE_DEPTH 32; 39% over 26000 cells; depth 24 gives 31299
003,2026-12-23,amo_slice,f514aa9-dirty,place,50.4,0.0,-9.9,8,,44226,9233,first RTL placement; hold at FF on macro inputs before the clock tree; overflow from a global route preview
004,2026-12-23,amo_slice,f514aa9-dirty,early sign-off,,,,,,44226,9233,sdc failed for missing port entries and clock driver; passes with the port entries of the record
105,2026-12-23,hibbing_amo,f514aa9-dirty,place,-131.4,-17359.8,8.8,258423,,115128,13888.9,5% router reserve on M6 and M7; core one row inside the die; newer RTL; north row memory outputs fail with ideal clocks
005,2026-12-23,amo_slice,f514aa9-dirty,equivalence,,,,,,,,placed netlist proved equal to its RTL in 13 s; earlier failures compared a netlist of older RTL
007,2026-12-23,amo_slice,f514aa9-dirty,place,48.0,0.0,-10.6,1,,45269,9473,clean rebuild; worst path operand-queue free-slot chain to macro waddr; equivalence exit 0; no inferred clock gates pay
008,2026-12-23,amo_slice,f514aa9-dirty,place,53.8,0.0,-10.9,2,,45348,9477,flow constraints leave scan_en free and its SE paths lead; 71.1 ps with the func constraints; equivalence exit 0
106,2026-12-23,hibbing_amo,f514aa9-dirty,place,-155.1,-6147.9,27.3,370733,,107522,13410.5,slice's own views; slices numbered south to north; reset stage beside each slice; LVT and RVT only; merge and north memory ports fail
107,2026-12-23,hibbing_amo,f514aa9-dirty,place,-124.5,-1188.8,21.9,355375,,99026,12911.6,repair reads the dont-use list and stacked buffers are removed; 10% derate on the slices; rsp_ready and north row memory ports fail
010,2026-12-23,amo_slice,95f166a-dirty,cts,-379.1,-905898.0,-376.5,,,58497,8869.3,macro clock pins on the nearest ungated leaf 56 to 85 um away; macros up to 635 ps late; hold buffers 11.07%
011,2026-12-23,amo_slice,95f166a-dirty,cts,35.5,0.0,7.4,,,51103,8110.9,macros on own buffers fed early; chains stitched again by clock leaf; hold buffers 9.07% to 3.31%
012,2026-12-23,amo_slice,95f166a-dirty,global route,21.2,0.0,7.7,135,0,,,126 edges over adjusted capacity before the strip under the macro row and the 15% reserve on M4 and M5; 2 after; detailed route 0 markers
013,2026-12-23,amo_slice,95f166a-dirty,final,32.3,0.0,6.5,6,0,43736,7194.1,TABLE_DEPTH 24 RTL; SLVT tree 213 ps insertion; hold buffers 4.30% to 2.34%; sign-off slack electrical clocks pass at +40.2 and +6.2 ps
110,2026-12-23,hibbing_amo,a39ee7e-dirty,cts,-30.7,-445.0,5.2,,,114792,15185.2,first clock tree; skew across the hierarchy 65.5 ps at SS; hold buffers 3.23%; north row memory ports fail
111,2026-12-23,hibbing_amo,a39ee7e-dirty,global route,,,,419024,,114792,15185.2,run 110 routed globally; hub 162763 of 215024 listed; hub cuts 2112 and 2114 nets; stopped before detailed route
112,2026-12-23,hibbing_amo,a39ee7e-dirty,cts,-265.0,-20128.8,2.7,,,138832,17844.4,interim row merge RTL; port buffers crowded out of the south margin under c0; hold buffers 4.25%
113,2026-12-23,hibbing_amo,a39ee7e-dirty,global route,-123.2,-1838.7,5.0,413549,,122152,15962.1,row merge RTL; timing after the tree; hub cuts 2034 and 1749 nets; hub 194434 of 234493 listed; skew 67.6 ps
114,2026-12-23,hibbing_amo,a39ee7e-dirty,global route,,,,383288,,,,trial on run 110 netlist with a 21.6 um south margin; not adopted
115,2026-12-23,hibbing_amo,a39ee7e-dirty,global route,-741.9,,,,,,,trial on run 113 netlist with a 21.6 um south margin; about 2 million tracks over after 13 rounds; stopped
014,2026-12-23,amo_slice,95f166a-dirty,sign-off,40.2,0.0,6.2,6,0,43736,7194.1,SIGNOFF PASS with 28 checks; three ports listed under allow; IR drop 0.78%; 21 min
116,2026-12-23,hibbing_amo,6b9723a-dirty,global route,-129.6,-1489.8,5.7,376332,,125324,16507.4,60 ps clock path limit; 15% reserve on M4 and M5; deeper tree; hold buffers 4.48%; timing after the tree
117,2026-12-23,hibbing_amo,6b9723a-dirty,global route,-27.7,-95.7,6.7,780121,,134360,17274.2,SLVT buffers for the tree and repair; 17.3% SLVT; route demand up a fifth; timing after the tree
118,2026-12-23,hibbing_amo,6b9723a-dirty,global route,-12.6,-25.9,6.3,326092,,121081,16089.1,SLVT buffers for the tree alone; hold buffers 3.19%; skew 59.4 ps; hub 91% of listed overflow; timing after the tree
119,2026-12-23,hibbing_amo,6b9723a-dirty,global route,-7.8,,,240789,,,,trial of run 118 settings with a 55 um hub (widest under the notch); hub vertical overflow down by 29%; not adopted
015,2026-12-23,amo_slice,c9484d7,equivalence,,,,,,,,placed netlist at TABLE_DEPTH 24 undecided (exit 2) in three job settings; sign-off's rtl check proves the final netlist
016,2026-12-23,amo_slice,3884358,sign-off,38.0,0.0,8.4,,0,44079,7257.9,padded entry reads; chain restitch kept functional loads; macro clock feeds repeated; SIGNOFF PASS with 29 checks; 17 min
120,2026-12-23,hibbing_amo,a828dda,global route,-155.5,-10677.0,6.0,882965,,138745,18036.9,plan floorplan (50 um hub; 10 um south margin) on the slice of run 016; south margin and row channels 59% of listed overflow; timing after the tree
121,2026-12-23,hibbing_amo,a828dda-dirty,global route,-160.0,-9371.3,5.6,307309,,135026,17694.6,trial: 80 um hub with the east margin set by the notch; 36 um row sections; not adopted alone
122,2026-12-23,hibbing_amo,a828dda-dirty,global route,-127.8,-939.0,5.3,311901,,127596,17590.2,trial: run 121 with signal wires estimated on M4 to M7; north row memory outputs fail
123,2026-12-23,hibbing_amo,a828dda-dirty,global route,16.9,0.0,6.8,149520,,121871,16779.2,trial: run 122 with a 24 um south margin; memory overflow gone; hub 87% of listed overflow
124,2026-12-23,hibbing_amo,a828dda-dirty,global route,16.5,0.0,7.5,72559,,122254,16554.0,trial: 100 um hub; hub overflow at the sections' west edge; 50 um sections at an 80 um hub 322370; 24 um sections 66544
125,2026-12-23,hibbing_amo,a828dda-dirty,global route,13.1,0.0,6.6,5828,,102843,14605.7,trial: run 124 without hub section fences; residual overflow on M2 in the row channels
126,2026-12-23,hibbing_amo,ea5af2d,detailed route,-298.5,-144965.1,7.4,8574,72455,128985,16686.0,adopted floorplan; timing and cells at global route after repair; 16014 tracks after repair; detailed route does not close; hold buffers 6.60% at global route
127,2026-12-23,hibbing_amo,ea5af2d,sign-off,-251.1,,,,877,,,first whole sign-off of the routed top; hold met; 1087 slew pins over; 877 LVS shorts; DRC 9 of 12 rule groups fail; gatesim fails from random starts; power IR clocks routing not recorded
128,2026-12-23,hibbing_amo,ffe7c13,final,23.6,0.0,7.9,254,0,103077,14294.8,bus repeaters and soft blockages over the channels; 36 um south margin; 90 tracks over after repair; hold buffers 5.50%; 4619 pins over the transition limit
130,2026-12-23,hibbing_amo,ffe7c13-dirty,final,24.9,0.0,7.9,,0,,14000.1,trial: HB delay cells for the tree stage's hold repair and no hold margin at global route; hold buffers 4.13%; not adopted
129,2026-12-23,hibbing_amo,ffe7c13,sign-off,21.4,0.0,7.6,254,0,103077,14294.8,make signoff from a clean clone; top sign-off fails on 5063 slew pins and static drop; routing drc lvs slack clocks power structure pass their items; top ECO sign-off not ended when recorded
131,2026-12-24,hibbing_amo,ef84785,crossings,,,,,,41670,,reset bypass as kept AO22 and inverter; crossings pass on the routed top; core_rst_n reaches only its synchronizer; layout timing not reported
132,2026-12-24,hibbing_amo,b43c8dd,grt,20.3,0.0,22.4,0,,,,bus crossings on planned tracks; row r0 slices on the middle port span; 27.6% of long chain segments over 1.1x; 2038 estimated transition misses (5509 before)
133,2026-12-24,amo_slice,61718ec,eco final,30.4,0.0,9.0,,0,44839,7318.6,second stepping ECO; 760 cells added and 367 resized; 4 pins over 80 ps; hold buffers 3.33%; hand-off views pass the view check; slow model within -7.6 to +28.7 ps of sign-off at the ports
133,2026-12-24,hibbing_amo,61718ec,eco final,-0.4,-0.4,6.9,,0,106146,14539.9,second stepping ECO; 3069 cells added; 1024 resized; 426 moved (0.41%); 8099 pins over 80 ps; hold buffers 6.65%; hand-off views pass the view check; slow model up to 102.7 ps optimistic at memory and register outputs
134,2026-12-24,hibbing_amo,93dedf4,route,,,,62,0,,,lowest south row removed so every rail has a via stack within 16.2 um (407.8 um before); static drop not measured; a trial with M8 at 5.4 um raised the overflow to 517 and was not adopted
135,2026-12-24,hibbing_amo,b47b944,final,11.4,0.0,5.0,,0,98009,13811.4,HB delay cells in the tree stage's hold repair and a hold margin of -0.1 ps at global route; hold buffers 2.58%; sign-off slack check misses setup at SS by 8.8 ps on mem5_ret_data[24] into slice 5 (hold +4.7 ps at FF); a trial with fitted wire values gave 3.06% and setup -8.2 ps and was not adopted
136,2026-12-24,hibbing_amo,109ae92,final,19.6,0.0,6.1,37,0,109167,15144.9,bus tracks and reset cells routed clean; 1585 pins over 120 ps in the flow count; hold buffers 6.75%; scan order; HB delay cells and south row removal taken back after builds B to D
138,2026-12-24,hibbing_amo,7dba5fe,own checks,30.5,0.0,0.1,,,,,flat timing across the hierarchy passes (hold 0.1 ps at FF); skew 60.3 ps; floorplan; four-state and scan shift of 9 chains pass; slice ECO passes slack and electrical under its own limits
139,2026-12-24,hibbing_amo,38b25f0,signoff partial,,,,,,,,power passes (574.3 mW); ir open at 12.334% VDD and 88.784% VSS; clocks sdc constrained exceptions pass; audits 11357 s
140,2026-12-24,hibbing_amo,38b25f0-dirty,final,-57.5,-59.9,6.8,306,0,,,trial with the hub's bands on scan ports of their own (chains 9 to 16) at four threads; equiv rtl structure bench gatesim pass; 1654 pins over 120 ps in the flow count; setup miss on mem5_ret_valid; not adopted yet
141,2026-12-24,hibbing_amo,38b25f0-dirty,route,,,,,88,,,trial with M3 straps to the outer VSS rails and stacked vias onto the slice pins at four threads; sign-off ir 2.347% VDD and 2.462% VSS worst in the hub; 88 router violations; not adopted; build 2 (2b26c64) routes with no violation, setup +9.5 ps, sign-off ir 2.356% VDD and 2.492% VSS
142,2026-12-24,hibbing_amo,,mutant proofs,,,,,,,,top survivor 109 proved equivalent by make survivor-proofs (183 s); survivor 5 caught by the core_reset run; top survivor 1 and slice survivors 98 and 108 not settled
143,2026-12-24,amo_slice_eco,4ca94c7,signoff,37.9,0.0,8.5,,0,,7318.6,whole sign-off of the slice ECO passes with its own limits and record
144,2026-12-24,hibbing_amo,,final,3.5,0.0,7.9,39,0,110879,15256.3,17-bit scan ports and the grid of run 141 built together at four threads (same databases at eight); 1749 pins over 120 ps in the flow count; hold buffers 8.10%; south-margin trials with fixed port buffers (829 tracks) and split crossing tracks (1988) not adopted
145,2026-12-24,hibbing_amo,2744960,signoff partial,,,,,,,,whole sign-off of run 144 ended by the out-of-memory killer at 7263 s; equiv rtl bench gatesim mutants placement crossings grid power macros pass; ir VDD 1.95% passes and VSS 2.434% open; drc lvs slack electrical and audits not ended
146,2026-12-24,hibbing_amo,90acf0a,final,26.8,0.0,5.3,58,0,105739,14884.1,M5 straps every 5.4 um outside the slices; sign-off slack passes (setup +22.6 ps, hold +5.8 ps); electrical 2526 pins over at SS worst 319 ps and reg_rst_n without port buffer; sign-off ir 1.677% VDD and 1.976% VSS pass; grid equiv rtl pass; 1746 pins over 120 ps in the flow count; hold buffers 5.99%; top ECO on run 144: 4851 pins over 80 ps, setup -1.4 ps, hold share 9.17%, 0 router violations
147,2026-12-24,hibbing_amo,c8c6893-dirty,trials,,,,,,,,bus repeater transition trials from run 146's floorplan; sign-off parasitics count at SS: A (reg_rst_n buffer) 2576; B (chain nets on M4-M7) 2786; G (repeaters sized to BUFx16f outside the south band) 2325 with sign-off hold -3.7 ps at FF; sizing in the south band missed setup by 236 to 301 ps at global route; twice the spacing overflowed 7293 tracks; top ECO on G: hold share 7.87% setup -4.0 ps 4801 pins over 80 ps
148,2026-12-25,hibbing_amo,5e9da8f,final,15.2,0.0,7.7,77,0,105832,14909.0,reg_rst_n port buffer and a closing route pass (0 router violations); sign-off slack passes (setup +15.1 ps, hold +6.5 ps); electrical 2576 pins over 120 ps at SS worst 361 ps, port_buffers passes; equiv rtl pass; flow's extraction setup +15.2 ps hold +7.7 ps 1771 pins over; hold buffers 6.00%; top ECO: 4909 pins over 80 ps, setup -7.0 ps, hold +5.8 ps, hold share 6.95%, 0.00% moved
149,2026-12-25,hibbing_amo,6c49968-dirty,trials,,,,,,,,memory bus plan trials from run 148's floorplan; sign-off parasitics count at SS: b (track comb) 2820; a (480 bits down the column channels with the comb) stopped at global route with 2049 tracks of overflow and setup -124.0 ps; c (the channels alone) 1164 with setup -10.2 ps in the flow; d (channels on BUFx12f with data bits only) 1308 pins over worst 311 ps and sign-off setup +10.4 ps but hold -3.2 ps at FF on scan_in[8] to u_csr.csr_rdata[29]/SI; d kept as runs/149_channel_plan.patch
150,2026-12-25,hibbing_amo,6c49968,signoff partial,,,,,,,,whole sign-off of run 148's layout: lock size design structure equiv rtl coverage bench gatesim crossings mutants placement lvs grid power parasitics slack corners drc exceptions clocks constrained sdc ir macros pass; electrical 2576 pins over at SS; routing levels goals faults record not ended when recorded; slice survivor proofs 98 and 108 undecided after 10800 s each
151,2026-12-25,hibbing_amo,105af6f,final,10.9,0.0,6.6,164,0,110147,15798.2,480 data bits of each row r2 memory bus of columns c0 and c1 down the column channels on BUFx12f chains and a 10 ps hold margin on the scan inputs in the flow SDC; sign-off slack passes (setup +19.0 ps hold +6.6 ps); electrical 1321 pins over 120 ps at SS worst 314 ps; flow extraction setup +10.9 ps hold +6.6 ps 1166 pins over; hold buffers 7.37%
152,2026-12-25,hibbing_amo,37b4a7e,final,28.6,0.0,7.1,277,0,110120,16111.0,length bound on every bus chain net of 50 um or more before global route (chain nets over 100 um routed over 1.1 times their length 31.5% to 3.1%) and a BUFx12f below each slice output that takes a column channel; sign-off slack passes (setup +26.6 ps hold +6.9 ps); electrical 611 pins over 120 ps at SS worst 282 ps; flow extraction setup +28.6 ps hold +7.1 ps 161 pins over; hold buffers 5.29%; global-route trials with closed tracks 503 and 1740 tracks of overflow
153,2026-12-25,hibbing_amo,4f7aa43,final,30.3,0.0,1.9,90,0,108504,17236.9,BUFx24 for every crossing driver outside the south band and channel repeaters at the far side of their channel; sign-off slack passes (setup +21.9 ps hold +3.2 ps); electrical 279 pins over 120 ps at SS worst 190 ps; flow extraction setup +30.3 ps hold +1.9 ps 21 pins over; hold buffers 5.45%; trial h with BUFx16f: sign-off 391 pins over worst 182 ps setup +17.0 ps hold +7.3 ps
154,2026-12-25,hibbing_amo,cd326f0,eco,29.8,0.0,8.7,,0,110973,17588.3,second stepping ECO on run 153's base with bus chain repeaters sized (855 resized); sign-off slack passes (setup +4.4 ps hold +8.6 ps); electrical 3640 pins over 80 ps at SS worst 152 ps; flow extraction 1311 pins over 80 ps; hold buffers 6.42%; 1.18% of cells moved; skew 81.9 ps at SS
155,2026-12-25,hibbing_amo,4040aef,final,28.1,0.0,9.1,18,0,103596,16820.5,hub scan chains stitched by leaf after the clock tree and the reset bypass cells kept (layout b from a new placement): hold buffers 2.74% (scan 0.21%) against 4%; sign-off crossings passes and slack passes (setup +18.3 ps hold +8.2 ps); electrical 344 pins over 120 ps at SS worst 188 ps; flow extraction setup +28.1 ps hold +9.1 ps 103 pins over; skew 59.0 ps; on run 153 placement (layout k) hold buffers 2.93% and partial sign-off hold +9.5 ps at FF; trial j (BUFx24 in the south band) 332 pins over 120 ps at SS in the what-if
156,2026-12-26,amo_slice,41e0d21,signoff,50.8,0.0,6.6,5,0,33233,7216.1,per-port response queue and 5-bit scheduler wait counter laid out again from synthesis; whole sign-off OPEN on the two goals now measured on backlog and seal traffic (0.959 accepts per cycle and 27 cycles); everything else passes
157,2026-12-26,hibbing_amo,41e0d21,final,-24.7,-96.1,8.4,478,0,120216,19516.0,per-port response buffers in the hub and a backlog hold on req_ready; sign-off slack fails setup by 44.1 ps on 6 slice 5 return-data inputs (hold +8.6 ps); crossings pass; 519 pins over 120 ps at SS; skew 120.2 ps; flat timing setup -5.0 ps; 49265 cells against 42000
158,2026-12-26,amo_slice_eco,41e0d21,signoff,51.0,0.0,4.6,,0,,7298.5,slice ECO on run 156: whole sign-off passes every check but frozen (11 moved cells then listed under except; --only frozen passes) and the two listed goals
158,2026-12-26,hibbing_amo_eco,41e0d21,eco,-592.4,-2116.6,9.9,,0,122404,19843.4,top ECO on run 157: slew repair at 80 ps cut csr_rdata paths into up to 88 buffers; setup -592.4 ps in the flow and flat; hold buffers 3.90%; 0.88% moved; sign-off not run
159,2026-12-26,hibbing_amo,786e99c,final,31.4,0.0,8.7,402,0,118888,19636.8,reset-stage fences taken out: skew 83.7 ps; flat timing passes (setup +33.8 ps hold +7.3 ps); sign-off slack passes (setup +30.5 ps hold +8.2 ps); crossings placement grid macros pass; 436 pins over 120 ps at SS; IR DRC LVS not ended at commit
159,2026-12-26,hibbing_amo_eco,786e99c,eco,-839.3,-4816.6,6.2,,0,,19971.2,top ECO on run 159: setup -839.3 ps on csr_rdata[25]; hold buffers 3.79%; 1.37% moved; sign-off not run
160,2026-12-26,hibbing_amo,7dcfb0f,final,8.5,0.0,9.8,2,0,102158,16730.4,response slots in place of per-port slice buffers and row stages: 34482 synthesized cells; flat timing passes (setup +8.8 ps hold +0.1 ps); 317 pins over 120 ps in the flow; skew 77.4 ps; whole sign-off stopped after lvs with size structure design equiv bench coverage placement rtl gatesim mutants crossings grid lvs passing
160,2026-12-26,hibbing_amo_eco,7dcfb0f,eco,-416.1,-1025.3,9.5,,0,,17069.9,top ECO on run 160: setup -416.1 ps on csr_rdata[21] whose base path already held 45 buffers placed below the north fence; hold buffers 3.85%; 1.75% moved
161,2026-12-26,hibbing_amo,3c1d568,final,11.4,0.0,5.3,63,0,98727,16502.5,north fence taken out after global placement: flat timing passes (setup +32.3 ps hold +1.6 ps); 174 pins over 120 ps in the flow; skew 88.6 ps; hold buffers 3.57%
161,2026-12-26,hibbing_amo_eco,3c1d568,eco,-4.3,-4.3,8.2,,0,,16668.6,top ECO on run 161: sign-off setup -17.7 ps (7 endpoints) hold +7.7 ps; 4134 pins over 80 ps at SS; hold buffers 3.62%; 0.67% moved
162,2026-12-26,hibbing_amo,79722eb,final,18.9,0.0,5.2,1,0,97679,17478.4,response buses chained on into the hub (6739 BUFx12f hub repeaters; 11367 placement buffers taken out): sign-off setup +25.1 ps hold +6.9 ps; electrical 401 pins over 120 ps at SS worst 276 ps; IR VSS 2.27% VDD 1.67%; flat timing +33.8 ps and +1.7 ps; skew 88.7 ps; hold buffers 3.26%; built again from 79722eb with the same figures (levels OPEN on the slice goals; routing audits goals record not ended); trials: exclusive slot fences (396399 tracks of first-route overflow) and 162a (407 pins over 120 ps in the flow)
162,2026-12-26,hibbing_amo_eco,79722eb,eco,19.8,0.0,10.0,,0,,17651.5,top ECO on run 162 with a setup repair closing each round: sign-off setup +12.3 ps hold +9.8 ps; 4176 pins over 80 ps at SS; whole sign-off FAIL on IR VSS 2.28% (listed): 27 checks pass including frozen (816 moved base cells listed) equivalence drc lvs power routing goals and the timing audits; open on electrical and levels; record written; hold buffers 3.30%; 0.84% moved; flat timing +22.4 ps and +4.9 ps
163,2026-12-27,hibbing_amo_eco,4c09dc0,eco,-2.2,-2.2,10.0,,0,98131,17768.4,top ECO on run 162's base rebuilt from 4c09dc0 steered by OpenRCX parasitics with double-width M6 and M7 on BUFx24-driven crossings: OpenRCX setup +10.0 ps and 3618 pins over 80 ps; flow's own extraction setup -2.2 ps and flat timing -2.2 ps on pop_reserved to out_entry; sign-off's SS parasitics equal OpenRCX's; whole sign-off stopped after power with 14 checks passing when run 164 replaced it; 1.32% moved; trials a to e on run 162's base
164,2026-12-27,hibbing_amo_eco,9da192a,eco,21.2,0.0,10.0,,0,98969,17868.3,top ECO on run 162's base with a last setup repair on the router's own extraction: sign-off setup +14.2 ps hold +9.8 ps; 3558 pins over 80 ps at SS worst 343 ps; whole sign-off OPEN with 27 checks passing and ir electrical levels open on listed items; flat timing +33.9 ps and +1.6 ps; hold buffers 3.28%; 1.41% moved; OpenRCX setup +14.2 ps; trial g (wide probe) 3597 pins worst 276.5 ps not signed off
165,2026-12-27,hibbing_amo,ac10c3d,final,23.8,0.0,11.4,1,0,97920,17528.1,run 162's routed base through a transition repair at the first stepping's limits (chain repeaters sized up; 80 corner repeaters on 40 detoured crossings; 153 crossings double-width on M6 and M7; 3 split repeaters): whole sign-off with --record ran to its end with 26 checks passing; setup +25.1 ps hold +11.3 ps; electrical 146 pins over 120 ps at SS worst 169 ps (401 and 276 ps before); IR VSS 2.27% VDD 1.67%; record failed only on the stale pending row; flat timing +33.5 ps and +7.3 ps; skew 88.2 ps; hold buffers 3.30%
165,2026-12-27,hibbing_amo_eco,ac10c3d,eco,24.1,0.0,10.0,,0,98302,17824.0,top ECO on run 165's base with every clock-net cell fixed in place (0 clock nets rewired): 48 corner repeaters; 835 crossings double-width; 35 split repeaters; frozen passes with 1244 moved base cells (1.27%) and no clock cell excepted; electrical 3416 pins over 80 ps at SS worst 177 ps; setup +19.7 ps hold +9.8 ps at sign-off; equiv placement and lvs pass and IR VSS 2.28% (checks run alone); drc and routing not ended; whole sign-off not run; flat timing +26.3 ps and +4.6 ps; skew 88.3 ps; hold buffers 3.28%
166,2026-12-28,amo_slice,337cb38,signoff,66.5,0.0,7.1,4,0,33233,7271.5,macro clock feeds behind a trunk repeater and a repeater a macro with BUFx24 SLVT macro clock buffers: worst clock-network pin 52.42 ps at SS on the sign-off's parasitics against the SDC's 60 ps clock-path limit (74.06 ps on run 156's layout); stage limits check passes; whole sign-off OPEN on the two goals only (27 pass); hold buffers 2.64%; SLVT 9.7%
166,2026-12-28,amo_slice_eco,337cb38,signoff,67.2,0.0,7.2,,0,,7353.0,slice ECO on run 166: 1079 added 312 resized 2 moved (listed under frozen); worst clock-network pin 52.41 ps at SS; stage limits check passes; whole sign-off OPEN on the two goals only (28 pass including frozen); hold buffers 3.37%
167,2026-12-28,hibbing_amo,dde3c33,final,13.9,0.0,13.0,1,,98200,17485.0,run 165's flow on run 166's slice (not delivered): own clock-path check FAILS with 51 pins over 60 ps at SS worst 80.74 ps (73.10 at TT and 71.62 at FF) all on the trees behind 20 clock gates of the hub's response slots; OpenRCX setup -4.9 ps at the routed repair's end; skew 71.4 ps; hold buffers 3.08%; no sign-off
167,2026-12-28,hibbing_amo,6b61d0d,final,13.4,0.0,12.8,,,100768,17768.3,trial F (tree edges of 60 um on BUFx12f and larger; not delivered) with the routed repair's last step (path sizing and clock delays): clock-path worst 60.61 ps at SS; hold buffers 4.57% over the 4% budget; OpenRCX setup +1.9 ps; thirteen other clock tree trials routed and read on OpenRCX (runs/167_top_clock_paths.rst)
167,2026-12-28,hibbing_amo,6b61d0d,final,24.0,0.0,11.6,,,100309,17771.6,trial X8 (tree edges of 50 um on BUFx8 and larger; not delivered) with the routed repair's last step: clock-path worst 56.07 ps at SS 49.31 at TT 47.85 at FF; OpenRCX setup +11.2 ps hold +11.7 ps; hold buffers 4.16% over the 4% budget (4.10% after the flow's repair at global route)
167,2026-12-28,hibbing_amo,194c1b2,final,22.2,0.0,11.4,1,0,94308,17417.3,trial X9 taken into the flow (tree edges of 50 um on BUFx8 and larger; no repair after global routing): own clock-path check passes at 56.05 ps at SS 50.25 at TT 48.79 at FF (54.95 ps at SS on the sign-off's parasitics); sign-off's slack check alone passes with setup +7.4 ps and hold +11.4 ps; electrical alone OPEN with 144 pins over 120 ps at SS worst 166.4 ps; hold buffers 2.95%; skew 62.8 ps; not signed off as a whole; second stepping not built
