date,level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,slvt_pct,commit,note
2026-12-20,l1d_slice,east-control,place,-378.7,-715155.5,2.0,,,5612.2,0.0,9c4df1c,control region at the east end; no setup repair
2026-12-20,l1d_slice,east-control-repair,place,-129.0,-174916.5,,,,5679.4,0.0,9c4df1c,setup repair on the run above in a scratch session; LVT and RVT only
2026-12-20,l1d_slice,central-control,place,-245.3,-355938.6,-8.2,,,5576.0,0.0,a1dcf09,control region between the data pairs in a scratch copy; no setup repair
2026-12-20,l1d_slice,central-repair,place,-1.3,-5.7,-8.1,,,5555.6,1.3,1c2190b,setup repair with SLVT swaps; scan_en left unbuffered (42 ns slew)
2026-12-20,l1d_slice,central-repair-scan-enable,place,-5.7,-117.6,-7.9,,,5639.4,1.2,bd20946,scan_en buffered and no slew or capacitance violations left
2026-12-20,l1d_slice,scan-stitched,place,-31.4,-82.5,-10.8,,,5228.5,0.5,53ace29,SMB_DEPTH 1; three chains of 2704 to 2705 flops stitched after global placement; input budget 700 ps
2026-12-20,l1d_slice,cts-bufx4,cts,-80.1,,-28.8,,,,,53ace29,failed with RSZ-0060 after 7512 hold buffers; clock gates on a tree of their own
2026-12-20,l1d_slice,cts-bufx8,cts,-81.4,-85.0,9.6,,,5979.5,0.6,4511d76,BUFx8 leaves of 20 sinks; SRAM clocks on the register tree; skew 49/39 ps at SS/FF; WNS only at the R2 gate enable
2026-12-20,l1d_slice,grt,grt,-78.8,-113.8,7.2,0,,5991.8,0.9,4511d76,repair against global routes in func and shift; skew 53/45 ps at SS/FF
2026-12-20,l1d_release,density-060,place,-97.3,-49982.8,2.6,,,6402.9,4.1,d8bcf5d,first placement; release RTL of the working tree; command data select left 97 ps short
2026-12-20,l1d_release,density-070-trial,place,-7.8,-75.3,2.7,,,6398.8,4.5,d8bcf5d,same floorplan and netlist placed at a density of 0.70 in a scratch folder
2026-12-20,l1d_release,density-070,place,-1.7,-1.7,2.5,,,6359.2,2.4,687688f,density 0.70 with the revised release RTL of the working tree
2026-12-20,l1d_release,density-070-latest,place,-7.4,-39.0,2.5,,,6272.5,0.7,53a6a55,release RTL of the working tree; the placement behind the top's views
2026-12-20,l1d_slice,ci-synthesis,synth,,,,,,4970.6,0.0,3702fa5,31998 cells and 8127 flops at a store-merge buffer depth of 1; landing checks on a clean clone
2026-12-20,l1d_release,ci-synthesis,synth,,,,,,5869.0,0.0,3702fa5,33417 cells and 10284 flops; landing checks on a clean clone
2026-12-20,l1d_top,ci-synthesis,synth,,,,,,3929.3,0.0,3702fa5,24799 cells and 5687 flops with the partitions as black boxes; landing checks on a clean clone
2026-12-20,l1d_top,regions-trial,place,-224.4,,,,,,,3f1bbda,scratch folder; regions kept through detailed placement; DPL-0036 on 2578 port and repair buffers
2026-12-20,l1d_top,first,place,-359.8,-287331.9,4.3,,,6979.5,3.8,53a6a55,regions dropped after global placement; worst paths are scan_out in func mode and the command selects of all four slices
2026-12-20,l1d_release,density-070-views,place,-4.5,-11.6,0.0,,,6290.0,0.0,53a6a55,release RTL of the working tree; the placement behind the top's current views
2026-12-20,l1d_top,scan-in-false-path,floorplan,,,,,,,,83505ec,false path from scan_in left the partitions' scan_in pins as 15 unconstrained endpoints; the floorplan stage failed as it should
2026-12-20,l1d_top,command-regions,place,-141.3,-220967.7,4.7,,,6868.3,8.1,83505ec,scan_in held low and scan_out untimed in func mode (withdrawn in f8814be); command multiplexers packed against each slice's pin row; worst paths are queue head to grant to command select
2026-12-20,l1d_slice,route,route,,,,0,0,5991.8,0.9,4511d76,detailed route in 68 min on 8 threads; the fill that followed failed with DPL-0050 (RVT fillers only)
2026-12-20,l1d_slice,eco-hold10,eco,-63.7,-93.0,2.3,,,,,4511d76,failed with DRT-1231 on an untouched pin after 203 hold buffers
2026-12-20,l1d_slice,eco-hold5,eco,-63.7,-93.0,2.3,,121,5993.6,0.9,4511d76,incremental route left 121 spacing violations on clock nets; not used
2026-12-20,l1d_slice,final-without-eco,final,-63.7,-93.0,2.3,0,0,5991.8,0.9,4511d76,extracted parasitics; 95 pins of one net over the 320 ps slew limit
2026-12-20,l1d_slice,signoff-full,signoff,-71.2,-108.3,2.3,,0,5991.8,0.9,4511d76,SIGNOFF FAIL; RTL since changed at 038819f; an SRAM clock taken from a gated tree
2026-12-20,l1d_slice,cts-clean-queue-dropped,cts,-63.3,-235.2,6.3,,,6104.2,0.7,ab855a1,RTL of 3ed20e2 (31608 cells); hold margin 15 ps; skew 82/61 ps at SS/FF; SRAM clocks 52 ps from the mean
2026-12-20,l1d_slice,grt-hold15,grt,-52.8,-3160.8,-8.1,0,,6133.6,1.0,ab855a1,inputs into R2 short of setup after hold buffers; hold repair made no move; detailed routing stopped by hand
2026-12-20,l1d_slice,cts-balanced-trial,cts,-143.5,-16378.3,-50.2,,,,,ab855a1,before repair in a scratch session; nine gate branches delayed by one BUFx12 each; port flops 43 ps from the mean at SS
2026-12-20,l1d_top,same-row-flag,place,-20.4,-157.8,4.4,,,6942.8,5.0,641e529,same-row flag and wide-field selects; chains through the partitions; slice and release views still carried a 2 ns clock tree path so paths after partition outputs went untimed; worst paths queue head to the configuration delay line and to slice byte enables
2026-12-21,l1d_slice,budget-820,place,-3.9,-15.5,-9.0,,,5241.3,0.7,36ea094,R2 data and byte enables without clock gates; input budget 820 ps; 34099 cells
2026-12-21,l1d_slice,budget-820,cts,5.8,0.0,-36.5,,,5975.0,1.2,36ea094,hold repair left 661 R2 input endpoints up to 36.4 ps short since setup had no room for a delay cell
2026-12-21,l1d_slice,hold-rvt-buffers,cts,-101.7,-29227.7,0.7,,,6114.6,1.2,36ea094,trial of a zero-margin hold pass that allows setup misses; the resizer took RVT BUFx2; working tree only
2026-12-21,l1d_slice,hold-lvt-buffers,cts,-75.7,-22871.0,1.4,,,6140.3,1.2,9bb63d6,the same pass with LVT buffers only; every setup miss is an R2 input
2026-12-21,l1d_slice,budget-820,grt,-94.4,-26773.1,-3.6,0,,6210.9,2.3,9bb63d6,661 R2 input endpoints miss setup and a few miss hold; worst register path -16.6 ps at bubble_req; routed with ROUTE_GATE=0
2026-12-20,l1d_release,four-chains,place,17.7,0.0,1.2,,,6306.1,0.6,87df1ef,four chains of 2571 flops; event row and mask registers without clock gate; ideal clocks
2026-12-20,l1d_release,tree-hold10,cts,-19.7,-184.0,-24.6,,,7131.1,0.8,2143c28,export with the library's macro clock pins patched; hold margin 10 ps; inputs 25 ps short of hold; one tie net at 3 ns of slew
2026-12-20,l1d_release,tie-cells,place,29.6,0.0,1.3,,,6321.9,0.5,e7fe06c,a tie cell for each constant load; hold margin 5 ps
2026-12-20,l1d_release,tree-hold5,cts,5.1,0.0,-26.8,,,6991.2,0.7,e7fe06c,the resizer inserts no hold cell on the inputs from the top (HB4 needs more than the 90 ps of setup left)
2026-12-21,l1d_release,input-stages,cts,-1.5,-4.2,-4.4,,,7116.8,0.8,2bb8406,2481 BUFx2 behind the input port buffers; 12 inputs still short of hold
2026-12-21,l1d_release,input-stages,grt,-2.0,-2.0,-7.5,0,,7138.6,1.2,2bb8406,setup repair took 33 input stages out again; hold -7.5 ps stops detailed routing
2026-12-21,l1d_top,result-records,place,-137.6,-101401.7,1.6,,,7112.8,5.2,c0fd17a,R6 and event register selected from the top record of commands; views with a zero clock tree path so partition outputs are timed; worst paths release command to port slots to the wide-field selects (856 endpoints below -50 ps) and evq_nonempty to the fence
2026-12-21,l1d_top,port-slots-last,place,-196.4,-202535.9,1.6,,,7207.2,3.6,cd9f9bf,port slots at the last gate of each wide-field select; init_done registered; configuration read value cleared at the end of its delay line; worst paths release command to the selects of slice 1 (fanout-64 buffer and 175 ps of wire to its far pins) and a chain end 620 um from scan_out[6]
2026-12-21,l1d_release,stages-kept,cts,,,,,,,,012bd95,failed: global_connect left the 35 supply pins of dont_touch hold stages unconnected
2026-12-21,l1d_release,stages-15ps,cts,-44.2,-1033.5,4.7,,,7180.1,1.9,55acefe,input hold stages to 15 ps at FF and dont_touch; setup now misses on the inputs with the longest wires
2026-12-21,l1d_release,stages-15ps,grt,-93.5,-3184.7,1.0,0,,7216.8,2.2,55acefe,hold met; stages drive 7 fF wires (54 to 68 ps each at SS) to registers far from their pins; detailed routing refused (setup beyond -50 ps)
2026-12-21,l1d_top,second-repair,place,-202.4,-270341.6,1.6,,,6713.6,6.7,536ee8b,completion wait taken from the completion queue; chain ends reserved next to the scan pins; second setup repair on the legal placement (-267.0 to -199.6 ps); worst path release command to a multiplexer that drives 190 ps of unbuffered wire to a far pin of slice 1
2026-12-21,l1d_slice,budget-820,route,,,,0,0,6210.9,2.3,cd42e66,83 min on 6 threads; 0 router violations; routed with ROUTE_GATE=0 past the R2 input misses
2026-12-21,l1d_slice,budget-820,fill,,,,,,6210.9,2.3,cd42e66,251882 fillers and the extracted parasitics
2026-12-21,l1d_slice,budget-820,final,-89.7,-24522.6,-5.9,0,0,6210.9,2.3,cd42e66,ECO=0; extracted; 659 R2 input endpoints miss setup and 19 miss hold; register paths meet setup (+0.4 ps) and hold (+2.9 ps); scan shift passes on all three chains
2026-12-21,l1d_release,input-band,place,-0.3,-0.3,2.2,,,6381.7,0.5,7409615,725 input registers guided into a south band 8.64 um high; ideal clocks
2026-12-21,l1d_release,input-band,cts,-13.5,-64.3,4.8,,,7287.8,1.8,7409615,input hold stages on short wires; port registers 17.3 ps from the mean at SS
2026-12-21,l1d_release,input-band,grt,-29.4,-302.0,-2.0,0,,7315.4,2.0,7409615,hold short only at scan_in[0] to its first SI (func budget of 780 ps); detailed routing refused; no time left for another run
2026-12-21,l1d_top,wire-length-trial,place,,,,,,,,bed589e,trial in build/l1d_top/trial5 on the netlist of b342367: electrical repair with a maximum wire length of 150 um; first setup repair ended at -282.8 ps against -267.0 ps without it; stopped during the second repair and not used
2026-12-21,l1d_release,scan-in-stage,cts,-14.1,-68.6,4.8,,,7288.0,1.8,b97f56f,the scan inputs get hold stages whatever their setup
2026-12-21,l1d_release,scan-in-stage,grt,-26.2,-269.6,4.0,0,,7314.6,2.0,b97f56f,every gate of detailed routing met (hold +4.0 ps in func and shift); detailed routing not started for lack of time
2026-12-21,l1d_slice,signoff-full,signoff,-95.4,-28260.0,,,,6210.9,2.3,cd42e66,setup at SS and TT on R2 inputs; IR drop 1.33% VDD and 1.30% VSS; design macros list; pending rows that cover nothing; mutants 15 of 30 and 10 of 20; SIGNOFF FAIL
2026-12-21,l1d_top,release-register-floorplan,floorplan,,,,,,,,5d45218,release command register flop of cmd_op[2] unconstrained (the partition ties the pin low and its model has no arc); floorplan stopped as it should; fixed in 5be04b0
2026-12-21,l1d_top,registered-outputs,place,-2.6,-4.6,1.6,,,6799.3,2.0,5be04b0,release command register and registered evq_nonempty in the top; one-hot wide-field selects; views of 01:23 to 01:25; worst paths slice res_kind to the miss-table count (-2.6 ps) and queue heads to slice 1 (-0.3 ps); placement goal met
2026-12-21,l1d_top,tree-on-placed-views,cts,-2951.3,-9347691.1,-4764.6,,,,,a887304,stopped before repair: placed partition views carry their whole clock net on the clk pin (1218 and 1555 fF) and no insertion; insertion 5872 ps and skew 2710 ps at SS
2026-12-21,l1d_slice,scan-in-zero,cts,-20.0,-36.3,-0.1,,,5997.4,1.2,7783bb6,minimum input delay 30 ps on commands evq_send and rst_n; tag macros on a grid of their own; scan_in kept 0 so its hold stages left the three scan inputs 3.8 to 20.0 ps short; stopped during global route
2026-12-21,l1d_slice,input-minimum,place,-3.9,-15.5,-9.0,,,5241.3,0.7,69256c9,the placement of budget-820 again (34099 cells); scan_in minimum 20 ps
2026-12-21,l1d_slice,input-minimum,cts,5.8,0.0,-0.1,,,5997.1,1.2,69256c9,setup met (worst cmd_set[2] +5.8 ps); hold -0.1 ps at two R2 data inputs; 6324 hold buffers; skew 62/57 ps at SS/FF
2026-12-21,l1d_slice,input-minimum,grt,-10.0,-76.3,-0.2,0,,6053.2,1.6,69256c9,every setup miss but one (twr_way to res_data -7.6 ps) is an R2 data input; 41 R2 inputs at -0.2 ps of hold stopped the route gate; routed with ROUTE_GATE=0
2026-12-21,l1d_top,tree-views-cts,cts,-211.6,-336808.3,-53.5,,,7267.0,5.2,a887304,views with trees from the final slice (01:52) and the release global route (03:15); insertion 668 ps and skew 432 ps at SS; worst paths a top flop clocked at 803 ps into slice 0 and the clock-gate enables; hold short at the L2 ports
2026-12-21,l1d_release,checkout-tree,cts,-14.1,-68.6,4.8,,,7288.0,1.8,81d965d,the checkout's library rebuilds the tree of the library copy (b97f56f) to the same figures in 18 min; global route stopped for the D51 fix
2026-12-21,l1d_release,victim-order,place,-8.5,-11.1,-1.0,,,6436.5,0.2,3728e25,D51 fix (72 flops more); 34321 cells synthesized; floorplan 54.7% with the height rounded up (c73bd17); ideal clocks
2026-12-21,l1d_release,victim-order,cts,-18.5,-55.8,2.4,,,7344.6,1.4,3728e25,inputs from the top behind up to three BUFx2 hold stages with a minimum input delay of 0
2026-12-21,l1d_release,victim-order,grt,-44.0,-2779.3,5.0,0,,7413.1,2.4,3728e25,1157 setup endpoints after routing estimates; the worst are evt_data inputs behind three hold stages (125 ps at SS); detailed routing started and stopped after 55 min in favour of the minimum input delay run
2026-12-21,l1d_release,input-minimum,cts,4.3,0.0,3.1,,,7236.7,0.5,c77bda4,minimum input delay of 30 ps on inputs from the top and 20 ps on scan_in; 2367 input stages still placed to reach the 15 ps hold target
2026-12-21,l1d_top,tree-views-grt,grt,,,,,,,,a887304,stopped in the global router's extra iterations against overflow (6 of 50 in 20 min); no figure
2026-12-21,l1d_top,tree-views-grt-trial,grt,-421.3,-710205.1,-174.2,21150,,,,a887304,scratch global route of the tree database with 3 congestion iterations and no repair; overflow mostly around the command multiplexers of slices 1 and 3 west of the cut
2026-12-21,l1d_release,input-minimum,grt,0.8,0.0,5.0,0,,7264.4,0.9,c77bda4,every gate of detailed routing met with margin; detailed routing started
2026-12-21,l1d_top,mux-regions,place,-1.1,-1.1,1.6,,,6444.8,3.1,0c0e6b4,command multiplexer regions half the channel high; RTL of 5be04b0; views of 01:23 to 01:25; only negative slack the release command register to the configuration delay line (-1.1 ps)
2026-12-21,l1d_top,registered-outputs-route-check,grt,-308.9,-236235.4,,20903,,,,5be04b0,scratch global route of the registered-outputs placement with 3 overflow iterations; no tree and no repair
2026-12-21,l1d_top,mux-regions-route-check,grt,-206.0,-84640.6,,2541,,,,0c0e6b4,same scratch global route of the mux-regions placement; overflow left around the multiplexers of slices 1 and 3
2026-12-21,l1d_slice,input-minimum,route,,,,0,0,6053.2,1.6,69256c9,97 min on 6 threads with ROUTE_GATE=0 past 41 R2 inputs at -0.2 ps of hold; 0 router violations
2026-12-21,l1d_slice,input-minimum,fill,,,,,,6053.2,1.6,69256c9,257327 fillers and the extracted parasitics
2026-12-21,l1d_slice,input-minimum,final,-13.1,-57.0,-1.7,0,0,6053.2,1.6,69256c9,ECO=0; extracted; every setup miss is an R2 data input (bytes 4 to 11 worst); scan shift passes on all three chains
2026-12-21,l1d_slice,signoff-minimum,signoff,-18.0,-149.2,2.0,,0,6053.2,1.6,69256c9,setup at SS on 24 R2 data inputs (TT passes); hold met; IR 0.59% VDD and 0.61% VSS; drc passes on 46 of 228 windows; gatesim fails on a top RTL assertion; mutants 22 of 30; SIGNOFF FAIL
2026-12-21,l1d_top,mux-regions-cts,cts,-133.2,-190089.6,-69.9,,,,5.3,0c0e6b4,tree on the mux-regions placement with the views of the partitions' trees; insertion 707 ps and skew 424 ps at SS; hold short at the L2 output ports; no global route followed
2026-12-21,l1d_release,bench-mutants,signoff,,,,,,,,ec9f5e9,mutants 26 of 30 and 17 of 20 with all 12 bench runs (--only mutants); second draw (--seed 2) 22 of 30 and 16 of 20; fails only on the pending row l1d_*:mutants that now covers nothing
2026-12-21,l1d_top,bench-mutants,signoff,,,,,,,,ec9f5e9,mutants 27 of 30 and 16 of 20 with all 12 bench runs (--only mutants); fails only on the pending row l1d_*:mutants that now covers nothing
2026-12-21,l1d_slice,bench_slice_3,signoff,,,,,,,,ee056b4,only mutants: 27 of 30 (90.0%) and 18 of 20 in control logic (90.0%) with the slice bench cases; fails only on the pending row l1d_*:mutants; survivors 21 23 26 92 98
2026-12-21,l1d_slice,bench_slice_6,signoff,,,,,,,,72d4012,only mutants: 28 of 30 (93.3%) and 18 of 20 in control logic (90.0%); fails only on the pending row l1d_*:mutants; survivors 21 26 92 98
2026-12-21,l1d_slice,bench_slice_8,signoff,,,,,,,,84234e6,only mutants: 28 of 30 (93.3%) and 18 of 20 (90.0%); second draw (--seed 2) bench_slice_9: 27 of 30 and 20 of 20; fails only on the pending row l1d_*:mutants
2026-12-21,l1d_slice,bench_slice_10,signoff,,,,,,,,6db43ab,only mutants: 28 of 30 (93.3%) and 18 of 20 (90.0%) with the D34 and D36 continuations; fails only on the pending row l1d_*:mutants; survivors 21 26 92 98
2026-12-21,l1d_slice,gatesim-reset-wait,signoff,,,,,,6053.2,1.6,597fde3,--only gatesim on the final layout of 69256c9 with the top assertions waiting for reset: every run passes on the synthesized and final netlists from zeros and three random starts and all ones; the only failing item was the pending row since removed
2026-12-21,l1d_top,bench-bubble-bound,bench,,,,,,,,46ca3e4,make test: 12 of 12 runs pass with the bubble bound checked at the ports of every slice; worst wait 2 edges over 5994 requests; an arbiter copy that registers bubble_req twice fails 12 of 12
2026-12-21,l1d_slice,rebuild,grt,-10.0,-76.3,-0.2,0,,6053.2,1.6,29e4a17,empty build folder; every stage to global route equal to input-minimum; route gate now lets hold within 1 ps through
2026-12-21,l1d_slice,rebuild,route,,,,0,0,6053.2,1.6,29e4a17,44 min on 6 threads; 0 router violations
2026-12-21,l1d_slice,slvt-swap,eco,3.8,0.0,-1.7,,,6053.2,1.9,0fc5ea1,94 cells of 90 endpoints under 12 ps swapped to SLVT in place; no wire touched; r2_be[59] and r2_be[60] stay under the target
2026-12-21,l1d_slice,slvt-swap,final,3.8,0.0,-1.7,0,0,6053.2,1.9,0fc5ea1,extracted; scan shift and reset simulation pass
2026-12-21,l1d_release,rebuild,grt,0.8,0.0,5.0,0,,7264.4,0.9,29e4a17,empty build folder; every stage to global route equal to input-minimum
2026-12-21,l1d_release,rebuild,route,,,,0,0,7264.4,0.9,29e4a17,57 min on 8 threads; 0 router violations
2026-12-21,l1d_release,rebuild,final,-12.8,-38.1,1.5,0,0,7264.4,0.9,b1fd968,extracted without ECO; L2 request address bits from the miss table's entry slice register; no sign-off run
2026-12-21,l1d_release,slvt-swap,eco,14.5,0.0,1.5,,,7264.4,0.9,0fc5ea1,18 cells of 12 endpoints under 12 ps swapped to SLVT in place; no wire touched
2026-12-21,l1d_release,slvt-swap,final,14.5,0.0,1.5,0,0,7264.4,0.9,0fc5ea1,extracted; scan shift and reset simulation pass
2026-12-21,l1d_slice,slvt-swap-flop,final,10.5,0.0,-1.7,0,0,6053.2,1.9,505e213,96 swaps with the capturing flop as the last candidate; r2_be[59] and r2_be[60] now +10.4 and +12.1 ps
2026-12-21,l1d_slice,signoff-swap,signoff,5.6,0.0,2.0,,0,6053.2,1.9,505e213,whole run: every check passes; failed only on the pending row l1d_slice:slack that nothing failed under (the first swap ECO of 0fc5ea1 had read -1.1 ps at r2_be[59])
2026-12-21,l1d_release,signoff-swap,signoff,14.5,0.0,1.5,,0,7264.4,0.9,0fc5ea1,whole run: every check passes; failed only on the pending rows l1d_release:* that nothing failed under
2026-12-21,l1d_top,final-views,place,-1.3,-2.1,-30.9,,,6600.4,3.1,d992043,views from the partitions' final layouts; routability mode and the reset region between slices 2 and 3; ideal clocks
2026-12-21,l1d_top,final-views,cts,-93.0,-82797.2,4.1,,,7124.4,6.1,23ed076,groups delayed at their clock pins to the latest partition's flops; insertion 746 ps and skew 363 ps at SS; before repair -301.5 ps at the clock gate enables; 770 hold buffers
2026-12-21,l1d_slice,signoff-pass,signoff,5.6,0.0,2.0,,0,6053.2,1.9,505e213,SIGNOFF PASS: 27 checks; IR 0.61%; mutants 28 of 30 and 17 of 20; recorded in runs/signoff.csv
2026-12-21,l1d_release,signoff-pass,signoff,14.5,0.0,1.5,,0,7264.4,0.9,0fc5ea1,SIGNOFF PASS: 27 checks; IR 0.99%; mutants 26 of 30 and 17 of 20; recorded in runs/signoff.csv
2026-12-21,l1d_top,final-views,grt,,,,0,,,,23ed076,"global route of the tree database: zero overflow after 14 of 50 extra iterations (26.8 min); stopped in the repair that follows it, read by mistake as a router still iterating"
2026-12-21,l1d_top,place-routability,place,-4.1,-5.0,1.6,,,6606.3,2.7,4d9b737,routability mode (committed in 330200d) on placed views; scratch global route without repair overflowed 3712 of which 2948 on nine R6 nets routed across slice 3 from flops placed in the gap between slices 2 and 3
2026-12-21,l1d_top,reset-region,place,-4.6,-46.6,-33.0,,,6672.9,2.6,330200d,views of the partitions' global routes with propagated clocks; gap between slices 2 and 3 a region holding only rst_n_q1; scratch global route without repair 750 overflow; hold with ideal clocks
2026-12-21,l1d_top,tree-builder-scratch,cts,-464.2,-344598.1,-149.5,,,,,4d9b737,scratch tree of the 29e4a17 clock script before repair; top flop groups 721 to 838 ps at SS; 66 delay buffers; slices within 13 ps and release 34 ps of their targets
2026-12-21,l1d_top,tree-lvt,cts,-185.3,-248911.1,-47.0,,,7232.6,5.8,330200d,clock script of fc2a8c7 without the long-wire repair; nine register-tree leaf inputs at 500 ps slew; hold miss at l2_req_ready (unbuffered L2 net)
2026-12-21,l1d_top,tree-clock-wires,cts,-158.2,-88015.8,-2.7,,,7204.4,4.6,fc2a8c7,views of the partitions' global routes; groups 792 to 821 ps at SS before repair; worst path a flop at 874 ps into a queue entry gate enable clocked at 560 ps; hold at l2_req_ready
2026-12-21,l1d_top,grt-adjust-025,grt,,,,,,,,fc2a8c7,stopped at extra iteration 16 of 50 after 30 min at layer adjustment 0.25; no figure
2026-12-21,l1d_top,grt-adjust-020,grt,-167.7,-179573.9,,0,,,,53905c9,views of the partitions' global routes; no overflow after 10 iterations; setup repair -273.3 to -167.7 ps in 53 min; stopped in hold repair at -110.0 ps; no database
2026-12-21,l1d_top,full-pass,place,0.2,0.0,-30.9,,,6601.0,2.9,d415428,views of the partitions' finals after the slice's flop swaps; release chains counted at 2589 so all 16 chains 3067 to 3069 flops; ideal clocks
2026-12-21,l1d_top,full-pass,cts,-93.8,-16799.5,4.1,,,7084.5,6.3,d415428,setup repair on the worst 20% of violating endpoints; before repair -233.0 ps; 1822 of the misses of the earlier tree started at one copy of the completion read pointer clocked 85 ps after the register tree's mean
2026-12-21,l1d_top,skew-trial,cts,,,,,,,,d415428,register-tree flops with late launches clocked from a higher tree net through their own BUFx4: 33 flops moved and every one clocked later (long wires from the upper tree); stopped before repair and not kept
2026-12-21,l1d_top,full-pass-no-repair,grt,-239.0,-253231.5,-79.2,0,,7084.5,6.3,2894129,GRT_REPAIR=0 on the tree of full-pass; zero overflow after 10 extra iterations (19 min); 1640 slew and capacitance misses on global-route parasitics
2026-12-21,l1d_top,full-pass,grt,-124.1,-82592.8,-93.7,0,,,,d415428,setup repair on 521 of 2609 endpoints in about an hour from -228.4 ps on global-route parasitics; hold repair of 1379 endpoints stopped after 75 min without a line; no database
2026-12-21,l1d_top,full-pass-no-repair,route,,,,,0,7084.5,6.3,2894129,detailed route of the global route without repair on 8 threads: 32174 violations after the first pass and none after the last; 88.6 min; no antenna violation
2026-12-21,l1d_top,full-pass-no-repair,final,-230.6,-265455.9,-87.4,,0,7084.5,6.3,2894129,final stage on the flow's extraction; 3355 slew and capacitance misses; insertion 747.1 ps and skew 447.0 ps at SS; GDS with both partitions drawn from their own GDS; 696 SPEF nodes of clkdelay nets not placed (STA-1652)
2026-12-21,l1d_top,full-pass-no-repair,signoff,-230.6,-265700.0,-87.4,,0,7084.5,6.3,2894129,whole run l1d_top_full: drc lvs routing grid antenna placement macros sdc constrained exceptions corners and levels pass; netlist unreadable by Yosys (clkdelay names); verdict FAIL on twelve pending rows that nothing failed under (removed)
2026-12-22,l1d_release,rebuild-copy,final,14.5,0.0,1.5,0,0,7264.4,0.9,5d0893d,copy of the build folder from global route to final at the head's flow; every stage's metrics identical to 0fc5ea1; DEF and netlist identical; GDS equal apart from dates
2026-12-22,l1d_top,port-buffers,place,-0.1,-0.1,-18.3,,,6796.8,2.5,5d0893d,release partition 4.32 um below the north edge; 1247 L2 port buffers in the rows above it (the six constant l2_req_addr bits and six unread req1_addr bits have none); clock delay buffer names apart from their nets; ideal clocks; 944 s
2026-12-22,l1d_top,port-buffers,cts,-92.0,-84931.3,4.1,,,7307.9,5.1,5d0893d,before repair -346.3 ps setup and -147.7 ps hold; insertion 761.0 ps and skew 387.5 ps at SS; 1292 s
2026-12-22,l1d_top,port-buffers,grt,-244.0,-221741.0,-107.0,0,,7475.3,5.0,5d0893d,slew and capacitance repair only (grt_repair design): 11 electrical misses left; insertion 815.5 ps and skew 509.2 ps at SS on global-route parasitics; 1652 s
2026-12-22,l1d_top,port-buffers,route,,,,,0,7475.3,5.0,5d0893d,8 threads; 32541 violations after the first pass then 10030 8448 813 125 36 15 15 and 0; 77.9 min; no antenna violation
2026-12-22,l1d_top,tree-macro-clusters,cts,-97.1,-73168.3,3.1,,,7236.5,5.4,5d0893d,scratch: the tree builder's macro sinks clustered within 50 um instead of 379 um; insertion 732.1 ps and skew 385.6 ps at SS; not kept in this run
2026-12-22,l1d_top,tree-macro-clusters,grt,-239.2,-242751.1,-48.9,0,,7406.9,5.3,5d0893d,scratch global route of that tree: hold -48.9 ps against -107.0 ps with the stock clustering; insertion 772.5 ps and skew 454.5 ps at SS against 815.5 and 509.2; 3 electrical misses
2026-12-22,l1d_top,port-buffers,final,-241.0,-291429.9,-118.6,,0,7475.3,5.0,5d0893d,final stage on the flow's extraction; 1651 slew and capacitance misses; insertion 769.7 ps and skew 511.5 ps at SS; no SPEF node unplaced; scan shift and reset simulation pass on its netlist; flat func at SS -268.1 ps setup and -95.4 ps hold
2026-12-22,l1d_top,port-buffers,signoff,-227.0,-213000.0,-118.7,,0,7475.3,5.0,5d0893d,whole run l1d_top_full with --record: 17 checks pass (drc lvs routing gatesim power parasitics among them); slack clocks electrical ir miss; structure equiv rtl crossings pass in --only runs with the settings of 5ec2d12 and 8fb2539; levels waits on partition reruns
2026-12-22,l1d_slice,rerun,signoff,5.6,0.0,2.0,,0,6053.2,1.9,334fe3a,whole run l1d_slice_full on the unchanged final of 505e213 after the change of simulation-only top RTL and the new bench cases: SIGNOFF PASS with 27 checks; the recorded figures unchanged
2026-12-22,l1d_release,rerun,signoff,14.5,0.0,1.5,,0,7264.4,0.9,334fe3a,whole run l1d_release_full on the unchanged final of 0fc5ea1 after the same changes: SIGNOFF PASS with 27 checks; the recorded figures unchanged
2026-12-22,l1d_top,spef-repair,place,3.0,,-18.4,,,,,7d4a845,on the partitions' finals of 505e213 and 0fc5ea1; 46913 cells; ideal clocks; 878 s; build folder lost with the machine
2026-12-22,l1d_top,spef-repair,cts,-124.9,-52000.0,4.2,,,,,7d4a845,macro sinks clustered within 50 um; partitions balanced at the middle of their views' tree paths; before repair -428.0 ps and -126.1 ps; insertion 756.9 ps and skew 334.1 ps at SS; 2514 s
2026-12-22,l1d_top,spef-repair,grt,-197.4,-127200.0,3.5,0,,,6.1,f6851a4,repair in a second session on the written SPEF of each corner; 0 electrical misses; 57595 cells; insertion 786.1 ps and skew 426.1 ps at SS; 833 s for the second session
2026-12-22,l1d_top,spef-repair,route,,,,,,,,f6851a4,8 threads; 41981 violations after the first pass and 2866 at the sixth after 83 min; cut off with its machine; no database kept
2026-12-22,l1d_slice,empty-build,final,10.5,0.0,-1.7,0,0,6053.2,1.9,f6851a4,new machine and empty build folder; every stage's metrics equal to 505e213 (the same 96 swaps); route 1633 s on 6 threads
2026-12-22,l1d_release,empty-build,final,12.6,0.0,0.9,0,0,7264.4,0.9,f6851a4,new machine and empty build folder; metrics equal to 0fc5ea1 up to global route; the detailed route on 8 threads (2183 s) gave another layout: before the ECO -13.7 ps (was -12.8) and 13 swaps (was 18)
2026-12-22,l1d_top,empty-build,place,-0.6,-1.6,-15.9,,,,2.2,f6851a4,on the views of the empty build's partition finals; 46700 cells; utilization 57.2%; ideal clocks; 838 s
2026-12-22,l1d_top,empty-build,cts,-80.2,-8806.2,3.2,,,,4.4,f6851a4,before repair -364.2 ps and -117.0 ps; insertion 698.9 ps and skew 358.9 ps at SS; worst path an arbiter register clocked at 794.8 ps into a queue entry clock gate enable clocked at 490.7 ps; 54813 cells; 1178 s
2026-12-22,l1d_top,empty-build,grt,-186.8,-99179.6,-17.0,0,,,6.1,f6851a4,second session: -218.2 ps and -62.7 ps on the written SPEF before repair and -82.0 ps and +5.0 ps after (572 hold buffers); -186.8 ps and -17.0 ps once re-estimated after the incremental route; nets that the repair makes or changes have no SPEF parasitics; 4 electrical misses; insertion 739.4 ps and skew 403.4 ps at SS; 57885 cells; 950 s
2026-12-22,l1d_top,empty-build,route,,,,,,,,f6851a4,8 threads from 17:00; 41001 violations after the first pass then 14803 13079 2718 1253 878 and 754 after the seventh at 18:33; still running at the last record
2026-12-22,l1d_slice,second-empty-build,final,10.5,0.0,-1.7,0,0,6053.2,1.9,9f91af1,another new machine and empty build folder; the partitions' flow unchanged since f6851a4; every stage's metrics equal to 505e213 again (96 swaps); sign-off l1d_slice_full SIGNOFF PASS with the recorded figures unchanged
2026-12-22,l1d_release,second-empty-build,final,14.5,0.0,1.5,0,0,7264.4,0.9,9f91af1,"another new machine and empty build folder; detailed route on 8 threads 2772 s; before the ECO as at 0fc5ea1, 18 swaps, final +14.5 ps and +1.5 ps as at 0fc5ea1 where the first empty build read +12.6 and +0.9; sign-off l1d_release_full SIGNOFF PASS"
2026-12-22,l1d_top,grt-estimate,place,3.0,0.0,-18.4,,,,,9f91af1,on the views of the second empty build's partition finals; 46913 cells as in run spef-repair; utilization 57.3%; ideal clocks; 835 s on 6 threads
2026-12-22,l1d_top,grt-estimate,cts,-124.9,-51962.8,4.2,,,,4.5,9f91af1,before repair -428.0 ps and -126.1 ps; insertion 756.9 ps and skew 334.1 ps at SS; 54508 cells; equal to run spef-repair's tree stage; 1896 s on 6 threads
2026-12-22,l1d_top,grt-estimate,grt,-179.7,-178009.3,-4.7,0,,8184.5,5.3,9f91af1,second session with the placement estimate under the written SPEF: -190.4 ps (TNS -175.0 ns) and -87.8 ps before repair and -159.6 ps (TNS -102.6 ns) and +2.8 ps after (setup repair about 45 min; 1176 hold buffers); -179.7 ps (TNS -178.0 ns) and -4.7 ps once re-estimated after the incremental route; 0 electrical misses; insertion 803.8 ps and skew 420.5 ps at SS; 57694 cells; 3272 s for both sessions
2026-12-22,l1d_top,register-tree-advance,cts,-66.0,-368.3,1.3,,,7808.3,4.9,67a9fa5,trial of the tree stage by hand on the placed database of run grt-estimate: register tree root 119.8 ps earlier and its five port registers delayed back; before repair -428.0 ps (TNS -80.5 ns) and -239.1 ps; insertion 765.6 ps and skew 325.3 ps at SS; port offset 57.8 ps; 55353 cells; 1493 s on 3 threads beside the top's route
2026-12-22,l1d_top,grt-estimate,route,,,,,0,8184.5,5.3,9f91af1,12 threads; violations 42478 after the first pass then 14807 12704 1930 678 419 290 276 223 139 51 17 5 5 and 0; 78.8 min; no antenna violation
2026-12-22,l1d_top,grt-estimate,final,-209.4,-218393.9,-5.9,,0,8184.5,5.3,9f91af1,"final stage on the flow's extraction; 0 slew and capacitance misses (1651 at 5d0893d); insertion 763.8 ps and skew 432.0 ps at SS; port offset 70.6 ps at SS; fill 438 s and final 703 s; fill and final ran under the setup.tcl of 67a9fa5, whose change is read only by the tree stage"
2026-12-23,l1d_top,port-registers-first,cts,-66.0,-368.3,1.3,,,7808.9,4.9,67a9fa5,first attempt: flow of 67a9fa5 with the stage-count mend of the delay-back loop (not committed alone); five port registers delayed back six stages each; flow's port offset 82.1 ps; probe: register tree 107.5 ps before the mean; 55359 cells; 924 s on 6 threads; stopped in its global route
2026-12-23,l1d_top,port-registers-second,cts,-67.4,-532.5,3.5,,,7743.7,5.0,4ff58d3,leaves split and 18 port-path registers delayed back; setup repair swapped the clock root buffer and seven delay buffers and one clock gate to SLVT; probe: register mean 729.0 ps and groups from -69.1 to +34.6 ps of it; 54691 cells; 1188 s; stopped in its global route
2026-12-23,l1d_top,port-registers,place,3.0,0.0,-18.4,,,,,c74c2d7,placed again after a stray make had placed the top on views with zero tree path; 850 s on 6 threads
2026-12-23,l1d_top,port-registers,cts,-64.6,-359.4,0.5,,,7822.3,4.9,c74c2d7,20 leaves split; 18 port-path registers delayed back; 632 clock buffers and inverters held dont_touch; insertion 764.2 ps and skew 334.6 ps at SS; flow's port offset 41.0 ps; probe: gated groups within -6.4 and +19.2 ps of the mean; u_queue1 entry-0 clock gate swapped to SLVT; 55462 cells; 1065 s on 6 threads
2026-12-23,l1d_top,port-registers,grt,-1385.2,-43355.5,3.5,0,,,,c74c2d7,zero overflow; electrical repair about 105 min (1186 slew violations; 1943 buffers in 1113 nets); second session -1543.3 ps before repair and -61.6 ps (TNS -2.6 ns) and +4.6 ps after on the written SPEF; -1385.2 ps and 37 electrical misses once re-estimated; 58004 cells; insertion 810.4 ps and skew 430.9 ps at SS; detailed route started on it and stopped
2026-12-23,l1d_top,strip-blockages-trial-a,grt,,,,0,,,,c74c2d7,scratch: first part of the global-route stage on the tree stage database of run port-registers with the partitions' open edges blocked (84 blockages); route 11.2 min on 6 threads; electrical repair on the global route's estimate still in its first pass after 10 min and stopped; backtrace in GlobalRouter::updateDirtyRoutes under RepairDesign::repairNet
2026-12-23,l1d_top,strip-blockages-trial-b,grt,-206.8,,,0,,,,c74c2d7,scratch: same database and blockages; electrical repair on the route's SPEF with the placement estimate beneath 17 s (1296 buffers in 1072 nets) and one incremental route 41 s; -207.0 ps and 240 electrical misses before the repair and -206.8 ps and 29 misses after it once re-estimated (setup before timing repair)
2026-12-23,l1d_top,strip-blockages,cts,-64.6,-359.4,0.5,,,7822.3,4.9,489ea10,tree stage of c74c2d7 with the 84 strip blockages added at its end; every figure as in run port-registers; 1001 s on 6 threads
2026-12-23,l1d_top,strip-blockages,grt,-176.7,-30916.0,3.8,0,,8105.8,6.4,489ea10,first session: route and incremental route zero overflow; 1296 buffers in 1072 nets; second session (697 s) -206.2 ps (TNS -61.5 ns) and -58.3 ps and 28 electrical misses before repair; -60.4 ps (TNS -6.9 ns) and +5.0 ps after; -176.7 ps and 17 electrical misses once re-estimated; 57321 cells; insertion 807.8 ps and skew 418.5 ps at SS; 20 nets of up to four pins routed over twice their half perimeter plus 30 um
2026-12-23,l1d_top,strip-blockages-trial-c,grt,-190.4,-35221.3,2.3,0,,,,489ea10,"scratch: the stage of run strip-blockages with the constraints read before the route and global_route -critical_nets_percentage 10 on 3 threads; -268.1 ps before repair, -63.9 ps (TNS -1.5 ns) after it on the written SPEF, -190.4 ps (TNS -35.2 ns) and 26 electrical misses once re-estimated, against -176.7 ps without the option; not taken"
2026-12-23,l1d_top,strip-blockages,route,,,,,0,,,489ea10,12 threads; 0 violations at the end; no antenna violation; 4359 s; fill 403 s
2026-12-23,l1d_top,strip-blockages,final,-176.6,-76789.6,-32.2,,0,,,61a4e07,final stage on the flow's extraction; hold -32.2 ps at SS and -27.5 ps at FF (u_slice2/res_rtag0[3] into u_return0.r6_tag[3]; capture clock 583.4 ps against the slice's 280.3 at FF); 67 electrical misses; insertion 765.8 ps and skew 441.9 ps at SS; flow's port offset 49.1 ps at SS; 57321 cells; the first final stage stopped on the GDS stream's warnings for the blockages (purpose BLK) and ran again with final.tcl of 61a4e07; 620 s
2026-12-23,l1d_top,eco-first,eco,-76.1,-14807.4,2.7,,,,,9020310,on the filled layout of run strip-blockages and the flow's extraction; 7 clock buffers above R6 loads over 150 ps of slew at SS; repair 2401 resized (1866 flavour) 95 cloned 224 hold buffers (figures from the repair's own timing where new nets have no wire); detailed route of the 1677 changed nets stopped in its third pass on DRT-1231 at u_return1.r6_data[72]/SI
2026-12-23,l1d_top,trial-d,grt,,,,,,,,9020310,scratch: tree stage database of run strip-blockages with a region adjustment of 0.05 on M2 to M7 over the channel; the router's resource table read negative reductions on M3 to M7; stopped before its route; 95 nets over twice their half perimeter plus 30 um on trial B's first route by a coarser count
2026-12-23,l1d_top,strip-blockages-flat-fast,final,144.8,,-33.2,,,,,463f405,flat timing at FF with both partitions' finals (make check-flat-func-fast): hold from u_slice2/res_rtag0[3] into u_return0.r6_tag[3]; shift at FF hold -23.8 ps from rst_n into rst_n_q1
2026-12-23,l1d_top,eco,eco,-76.1,-14807.4,2.7,,27,,,46e2ad6,same repair as eco-first; every signal wire taken away; detailed route on 12 threads (peak 37.9 GB) 44464 violations after the first pass and 27 after the 57th (16 metal spacing and 11 shorts; 26 on M1 within x 333-371 um and y 146-250 um); the stage stopped on them and wrote no database
2026-12-24,l1d_slice,make-signoff,final,10.5,,-1.7,,0,,1.9,c1142ae,make signoff from an empty build folder on the machine of the third replacement (2.0 GHz; partition stages 1.8 to 3.6 times as long as in the first empty build of f6851a4); every figure as in the earlier builds; whole sign-off run SIGNOFF PASS with 28 checks (setup +5.6 ps; hold +2.0 ps)
2026-12-24,l1d_release,make-signoff,final,12.6,,0.9,,0,,0.9,c1142ae,same run; figures of the first empty build of f6851a4 (414 SLVT cells); whole sign-off run SIGNOFF PASS with 28 checks (setup +12.6 ps; hold +0.9 ps)
2026-12-24,l1d_top,make-signoff,place,-0.6,-1.6,-15.9,,,,2.2,c1142ae,same run on the views of these partition finals; 1504 s on 6 threads
2026-12-24,l1d_top,make-signoff,cts,-62.1,-940.6,2.0,,,7744.4,4.5,c1142ae,same run; before repair -364.2 ps and hold -244.4 ps; insertion 730.6 ps and skew 328.1 ps at SS; 2543 s on 6 threads
2026-12-24,l1d_slice,eco-changed-nets,eco,14.4,,,,,,,c1142ae,"scratch: the top's ECO stage on the slice's filled layout with 40 ps setup and 10 ps hold margins and the wires of the changed nets alone taken away; buffer removal crashed OpenROAD (signal 11) and was skipped; 1318 resized for setup; 2725 violations after the first pass (26 min on 3 threads) then 599; stopped in the third pass on DRT-1231 at two flops that the ECO had not touched, at push_event[675]/D and r4_word[132]/SE; the same from the routed database before fill: same counts and the same two pins"
2026-12-24,l1d_top,make-signoff,grt,-170.9,-74138.3,1.9,0,,8104.2,7.1,c1142ae,same run; zero overflow; before repair -227.5 ps and hold -65.1 ps; 53 electrical violations left at global route (65 before); first session about 32 min and timing session 1575 s on 6 threads; the route gate is open (route_gate 0)
2026-12-24,l1d_slice,rtl-mends-first,final,-2.4,-2.4,-1.5,,0,6101.7,2.1,5133d07,"first layout of the slice RTL with the mends of D53 to D56, from an empty build folder; 62 pins over the slew limit at SS, all loads of one placement buffer of 102 loads (356 ps against 320); hold -5.0 ps on port inputs into R2 before the ECO"
2026-12-24,l1d_release,rtl-mends-first,final,12.1,0.0,-2.3,,0,7296.5,0.8,5133d07,"release partition RTL with the mends of D53 to D56, from an empty build folder; 34,710 cells synthesized; 30 ECO swaps to SLVT; hold -2.3 ps at FF on three scan links"
2026-12-24,l1d_slice,rtl-mends-early-reference,final,0.7,0.0,-1.7,,0,6102.9,2.1,3bf69c1,"the ECO read the SDC before the parasitics, so its port budgets counted from a register about 20 ps early (sign-off read -22.4 ps of setup on 323 end points); 20% slew margin in repair_design, then the ECO's hold swap to RVT (176 cells) after 145 swaps to SLVT; 0 electrical violations; worst hold scan_in[0] into r2_data[14]/SI with setup +0.7 ps"
2026-12-24,l1d_release,rtl-mends-early-reference,eco,12.1,0.0,2.0,,0,7296.5,0.8,3bf69c1,same layout with the SDC read before the parasitics; the ECO's hold swap to RVT on 21 cells of scan links
2026-12-24,l1d_slice,rtl-mends,final,-3.3,-7.1,3.0,,0,6102.9,4.5,424abc7,"the ECO with the SDC read after the parasitics: -37.7 ps (TNS -2.87 ns) before it, 1,195 cells to SLVT and 2 to RVT for hold"
2026-12-24,l1d_release,rtl-mends,final,4.1,0.0,2.0,,0,7296.5,0.8,424abc7,"the ECO with the SDC read after the parasitics: -19.9 ps before it; 49 cells swapped, one port end point left to the repair before it"
2026-12-25,l1d_top,present-partitions,place,-3.4,-7.5,1.6,,,6740.8,2.4,c8e07bf,"the top RTL before the four-slice rule, on the views of both partitions' finals of run rtl-mends; 1270 s on 6 threads"
2026-12-25,l1d_top,present-partitions,cts,-34.0,-468.7,1.5,,,7747.3,4.8,c8e07bf,"same run; before repair -357.2 ps and hold -228.5 ps; insertion 671.4 ps and skew 367.1 ps at SS; 1039 s on 6 threads"
2026-12-25,l1d_top,present-partitions,grt,-145.0,-71304.3,2.2,0,,8112.2,7.2,c8e07bf,"same run; zero overflow; before repair -258.6 ps and hold -46.7 ps; 75 electrical violations left (79 before); insertion 728.3 ps and skew 422.4 ps at SS; worst path u_queue1.entry0_n[278] into u_slice1/cmd_data[206], its launching flop clocked at 758.1 ps against 381.3 ps at the slice's clock pin; 971 s for the timing session"
2026-12-25,l1d_top,present-partitions-first-route,route,,,,,,,,c8e07bf,"detailed route on 12 threads beside two scratch slice routes of 16 and 15 GB; killed by the kernel's out-of-memory handler in its 9th pass (292 violations, 21.4 GB) after two hours; started again alone"
2026-12-25,l1d_slice,stray-sinks,final,-3.1,-4.1,2.6,,0,6065.1,4.6,8224a91,"scratch: the placement of run rtl-mends with the tree stage's move of stray flops (8 moved); tree stage skew at SS 66.5 ps against 119.1 ps, final 71.9 ps against 115.8 ps; no clock pin over 55 ps at TT in a session on the final's own extraction (82.4 ps before); setup misses are the inputs into R2 as before"
2026-12-25,l1d_top,present-partitions,final,-225.8,-103935.7,-15.6,,0,8112.2,7.2,c8e07bf,"second detailed route alone on 12 threads, 6622 s, 0 violations; final stage from the filled layout without the ECO stage (ECO.l1d_top=0); hold -9.8 ps at SS; 160 electrical violations; insertion 676.6 ps and skew 433.2 ps at SS; flat func at SS -245.1 ps and -30.0 ps, shift hold -34.7 ps at SS and -23.6 ps at FF with all 49,140 scan inputs timed; scan shift and reset simulation pass; no sign-off run"
2026-12-25,l1d_release,log-path,grt,5.2,0.0,5.0,0,,7328.5,1.1,ad1f254,"release partition RTL with the walker's second log word buffer and slot requests for buffered entries (D57), from synthesis; 34,886 cells synthesized; 962 s"
2026-12-25,l1d_release,log-path,final,13.5,0.0,2.0,,0,7328.5,1.1,ad1f254,"route 2532 s on 8 threads beside the slice's flow; 47,120 cells; whole sign-off run l1d_release_full SIGNOFF PASS, 27 checks, mutants 28 of 30 and 16 of 20 (control survivors 91, 97, 99 and 105)"
2026-12-25,l1d_slice,hold-margin-5,final,-3.1,-4.4,-3.8,,0,5997.6,5.2,80ae5a1,"scratch of record only: hold repair margin 5 ps after the tree, from synthesis; the worst inputs into R2 kept three hold buffers and the same setup; global route inserted 1,270 hold buffers (1,020 in the pass that may cost setup); hold -3.8 ps at SS on the scan link into r3_data[187]/SI, which the ECO's RVT swaps could not mend; +0.1 ps at FF; reverted in ec65e01"
2026-12-25,l1d_slice,log-path,final,-3.1,-4.1,2.6,,0,6065.1,4.6,ec65e01,"slice of record, built from synthesis with the flow of ec65e01 (hold margin 10 ps, the tree stage's move of stray flops); final database byte-identical to that of a build from the tree stage of 65b1700 (same figures as run stray-sinks); whole sign-off run l1d_slice_full: setup -3.0 ps at SS on 2 end points (cmd_data[449] into r2_data[449]), clocks pass, gate-level simulation failed on the walker's assertion from random state (mended in c372b74, netlists unchanged), 24 checks passed, mutants 28 and 18"
2026-12-25,l1d_top,log-path,place,-3.2,-8.6,-20.0,,,6730.6,3.6,ad1f254,"top RTL with the four-slice rule (e9521b9), on the views of both partitions' finals of run log-path; 23,017 cells synthesized; 798 s on 6 threads"
2026-12-25,l1d_top,log-path,cts,-57.8,-159.9,2.1,,,7830.2,,ad1f254,"same run; before repair -408.1 ps and hold -214.3 ps; insertion 736.9 ps and skew 343.5 ps at SS; 859 s on 6 threads"
2026-12-25,l1d_top,log-path,grt,-171.9,-52217.4,-45.0,0,,8205.3,8.3,ba2f0f1,"same run; before repair -295.8 ps and hold -76.8 ps, after it -63.2 ps and +3.2 ps on the written parasitics; the incremental route after the repair left no routes (ANT-0008) and every net was routed again (11 min), whose estimate reads the figures given; 157 electrical violations; insertion 796.3 ps and skew 439.6 ps at SS; timing session 1571 s"
2026-12-25,l1d_top,log-path,route,,,,,0,,,ba2f0f1,"12 threads beside the partitions' sign-off checks and .ci/run; 0 violations after the 11th stubborn-tiles pass; 5335 s; peak 29.7 GB; fill 751 s"
2026-12-25,l1d_top,log-path,final,-250.4,-62689.0,-51.3,,0,8205.3,8.3,ba2f0f1,"top RTL of e9521b9 on both partitions of run log-path; final stage from the filled layout without the ECO stage (ECO.l1d_top=0), on the flow's extraction: hold -25.0 ps at SS; 430 electrical violations; insertion 754.1 ps and skew 437.8 ps at SS; 58,294 cells; no sign-off run, scan shift, reset simulation or flat timing"
2026-12-25,l1d_slice,unbuffer-first,unbuffer,5.2,0.0,2.6,,0,,,7bd2dac,"scratch of record only: unbuffer stage without the estimate's margin on the ECO stage of run log-path; 16 hold buffers out, 0 router violations; stopped on its own check: r2_data[57] and r2_data[56] at 9.7 and 8.8 ps of hold at FF under the 10 ps floor (estimated 10.1 and 11.0 ps)"
2026-12-25,l1d_slice,unbuffer,unbuffer,3.2,0.0,2.6,,0,6064.3,4.6,7bd2dac,"on the ECO stage of run log-path; 12 hold buffers out of inputs into R2 with a 3 ps margin on the estimate; before -3.1 ps (TNS -4.1 ps); changed end points +15.1 to +31.7 ps of setup and +12.1 to +15.9 ps of hold at FF; 1,311 s on 6 threads"
2026-12-25,l1d_slice,unbuffer,final,3.0,0.0,2.6,,0,6064.3,4.6,7bd2dac,"slice of record; 42,139 cells; whole sign-off run l1d_slice_full SIGNOFF PASS (27 checks, +2.9 ps setup at SS, +2.6 ps hold at FF) at 8bdff04; scan shift and reset simulation pass; make check-unbuffer-bad: with every hold buffer of the 16 paths taken out (51) hold reads -18.5 ps and the stage fails as it should"
2026-12-25,l1d_top,grt-trial-none,grt,-256.7,-272819.1,-63.9,0,,,,ad1f254,"scratch trial on the tree stage of run log-path, 3 threads: first global route alone (755 s), constraints read on the placement estimate (-58.0 ps), timed on the route's own parasitics before repair; 567 electrical violations; M2 45% M3 35% M6 28% M7 7% of tracks"
2026-12-25,l1d_top,grt-trial-resistance-10,grt,-59.1,-1840.5,0.2,0,,,,ad1f254,"same with -resistance_aware -critical_nets_percentage 10 (2372 s); 109 electrical violations; M6 36% M7 12%"
2026-12-25,l1d_top,grt-trial-resistance-30,grt,-70.0,-3349.2,-0.6,0,,,,ad1f254,"same with -critical_nets_percentage 30 (2328 s); 149 electrical violations; M6 37% M7 13%"
2026-12-25,l1d_top,resistance-aware,place,-2.3,-6.8,-23.5,,,6804.9,3.0,e8bcc82,"top RTL of e9521b9 on the views of the slice's final of run unbuffer and the release partition's of run log-path; 47,594 cells; 1177 s on 6 threads beside two sign-off runs"
2026-12-25,l1d_top,resistance-aware,cts,-51.2,-482.6,1.9,,,7966.8,5.3,e8bcc82,"same run; before repair -388.6 ps and hold -214.0 ps; insertion 733.9 ps and skew 340.9 ps at SS; 958 s on 6 threads"
2026-12-25,l1d_top,resistance-aware,grt,-132.3,-442.7,1.8,0,,8146.1,5.3,e8bcc82,"same run, every global route resistance-aware on the critical tenth; first session (route 40 min, 791 slew violations repaired) about 44 min; timing session: -163.9 ps (TNS -1.0 ns) and -16.7 ps before repair, -42.8 ps (TNS -70.6 ps) and +5.0 ps after it on the written parasitics; the incremental route kept its routes (no ANT-0008); -132.3 ps and +1.8 ps once re-estimated, 4 electrical violations; insertion 712.1 ps and skew 337.5 ps at SS; 472 s for the timing session"
2026-12-25,l1d_release,slice-queues,place,-7.2,-20.2,-1.7,,,7640.2,0.4,91f4ad0,"walker with slice queues and the map marked from the line register (D57), from synthesis; 43,988 cells synthesized, 48,998 placed; 264 s on 4 threads"
2026-12-25,l1d_release,slice-queues,grt,-76.6,-79.1,4.2,0,,8621.7,1.3,956b8e0,"one end point under +3.8 ps, the L2 input l2_rsp_data[392] behind four BUFx2 hold stages (an earlier global route of the same placement read -67.0 ps); 5,354 hold buffers at the tree stage (the worst and the last end point repaired were scan inputs); 804 s"
2026-12-25,l1d_release,slice-queues,final,5.0,0.0,2.1,,0,8621.7,1.3,2f9d430,"route 2553 s on 8 threads, -111.5 ps before the ECO; the ECO swapped the hold stages of four L2 inputs and one slew driver to SLVT and one flop to RVT; 0 electrical violations; 58,661 cells; 151.2 x 103.68 um (was 92.88 um high)"
