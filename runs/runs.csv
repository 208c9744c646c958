run,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,record
synth-1,210663a,synth,-3247,-153.7,,,,22699,synth-1.rst
synth-2,210663a,synth,-5457,-219.7,,,,23319,synth-1.rst
synth-3,210663a,synth,-3310,-126.0,,,,23096,synth-1.rst
place-1,before 9ac7fa5 (uncommitted),place,-3574.1,-553.3,11.3,0,,24266,place-1.rst
place-2,210663a,place,-3468.3,-397.4,11.5,377,,24259,place-2.rst
backs-base,51603da with edits,place,-3563.8,-283.7,11.3,332,,23109,floorplan-backs.rst
backs-abut,51603da with edits,place,-3594.7,-373.9,11.3,0,,23102,floorplan-backs.rst
place-3,746f44f,place,-74.4,-24.1,11.3,0,,22811,place-3.rst
ci-2,1a1666b with an fp_result_queue edit,place,-18.0,-0.063,11.3,,,22770,"make ci in a clean copy (13 min), no record"
place-4,cdf18b8,place,-375.7,-325.4,12.2,,,,rtl_restructuring.rst
place-5,1a1666b,place,18.8,0.0,11.4,,,21620,place-5.rst
cts-0,c955035,cts,13.6,0,-48.0,,,23724,cts-1.rst
cts-1a,c955035 with an earlier cts.tcl edit,cts,12.7,0,15.0,,,23825,cts-1.rst
cts-1,c955035 with the cts.tcl edit,cts,7.0,0,5.1,,,23738,cts-1.rst
route-1,c955035 with the cts.tcl and route.tcl edits,route,-285.7,-31.5,-122.8,51,,23738,route-1.rst
cts-2,309a0eb,cts,14.6,0,5.1,,,,cts-2.rst
route-2,a568674,route,5.1,0,4.8,84,,,route-2.rst
route-3,f6c258e,route (stopped with EST-0104),-244.3,-30.3,-66.6,,,,route-2.rst
signoff-1,1f99ef0 (flow) and 8dd08ac (configuration),final,-61.4,-0.976,-5.4,,1,23520,signoff-1.rst
closure-1,8dd08ac,final,-7.1,-0.008,-0.1,,1,23534,closure-1.rst
closure-2,1d09fae,closure (stopped with DRT-1231),,,,,,,closure-2.rst
closure-3,c9e1295,closure (stopped with DRT-1231),,,,,,,closure-2.rst
closure-4,closure.tcl of b8c6e95 before its register and margin change on the droute database of route-2,final (flow extraction),-12.5,-0.0125,-7.2,,1,,closure-4.rst
tree-1,ff5db6f with the tree edits of b8c6e95,route (global-route parasitics),-35.0,-0.310,-1.2,95,,,tree-1.rst
tree-2,ff5db6f with the tree edits of b8c6e95,route (global-route parasitics),0.4,0,10.6,85,,,tree-1.rst
decide-1,ff5db6f with the SLVT and decide edits of b8c6e95,cts (850 ps decide target),9.1,0,2.1,,,,tree-1.rst
eco-1,3a3a4c4 patches with the ECO stage on the final database of closure-1,ECO placement and global route (not equivalent),,,,,,,eco-1.rst
signoff-2,ac75176 resumed at dec4ebd and fc52e47 (droute database without closure),final,-34.2,-0.461,-2.8,81,0,,signoff-2.rst
closure-5,cefdae9 with the closure retry of this commit on the droute database of signoff-2,closure (flow extraction),9.6,0,8.3,,0,,closure-5.rst
balance-1 gr1,cefdae9 with the balance stage (groups only) on the groute database of signoff-2,route (global-route parasitics),3.3,0,11.3,,,,balance-1.rst
balance-1 gr2,cefdae9 with the balance stage (groups and leaves) on the groute database of signoff-2,route (global-route parasitics),0.2,0,11.4,,,,balance-1.rst
signoff-3,37c7505 (clean checkout; one make signoff without a stop),final,1.1,0,-5.5,,0,,signoff-3.rst
signoff-4,fa05158 (signoff-3 build folder; polish stage run by hand with the committed scripts),final,1.1,0,7.9,,0,,signoff-4.rst
eco-2,6047ba1 ECO stage on the final database of signoff-2,ECO detailed route (equivalence undecided),-1574.7,,-6.4,,0,,eco-2.rst
signoff-5,0934480 (clean checkout; one make signoff without a stop),final,1.1,0,7.9,,0,,signoff-5.rst
eco-3,6994152 and 2c98e02 (signoff-5 build folder; make signoff-revb),ECO final (rev B),-1582.5,-272.1,7.9,,0,,eco-3.rst
eco-4-a2,d708b76 with the ECO scripts of attempt 2 (set point 1150 ps),ECO global route (rev B),-159.1,-14.313,-8.7,,,,eco-4.rst
eco-4-a3-1,d708b76 with attempt 3 scripts (instanced compare; set point 1100 ps),ECO global route (rev B),-113.6,-3.674,-4.7,,,,eco-4.rst
eco-4-a3-2,d708b76 with attempt 3 scripts (both-0 cofactor from rev A gates),ECO global route (rev B),-324.3,-27.942,-4.7,,,,eco-4.rst
eco-4-a3-3,d708b76 with attempt 3 scripts (buffers passed through),ECO global route (rev B),-115.5,-7.547,-4.7,,,,eco-4.rst
eco-4-a3-4,d708b76 with attempt 3 scripts (two-gate mask; late region copy),ECO global route (rev B),-48.4,-1.172,-4.7,,,,eco-4.rst
eco-4-a3-5,d708b76 with attempt 3 scripts (head flag AO22 and OR2),ECO global route (rev B),-21.2,-0.119,-4.7,,,,eco-4.rst
eco-4-a3-6,45ce605 (set point 1100 ps),ECO global route (rev B),1.1,0.0,-4.7,,,,eco-4.rst
eco-4,45ce605 (signoff-5 build folder; make signoff-revb),ECO final (rev B),-644.4,-68.187,7.9,,0,,eco-4.rst
eco-5-a4,af3349b (scratch folder on signoff-5's database; repair on global-route estimates),ECO global route (rev B),15.6,0.0,-53.6,,,,eco-5.rst
eco-5-a4-routed,af3349b (scratch folder; own extraction),ECO final (rev B),-127.9,-9.127,7.9,,0,,eco-5.rst
eco-5-b,trial scripts after af3349b (merged parasitics; rev A cells sized; set point 1000 ps),ECO global route (rev B),1.1,0.0,7.9,,,,eco-5.rst
eco-5-c,trial scripts (rev A sizes taken back; set point 1000 ps),ECO global route (rev B),-15.5,-0.031,7.9,,,,eco-5.rst
eco-5-d,trial scripts (as c; set point 950 ps),ECO global route (rev B),-63.0,-0.222,7.9,,,,eco-5.rst
eco-5-e,trial scripts (second sizing pass without the new flops),ECO global route (rev B),-8.8,-0.009,7.9,,,,eco-5.rst
eco-5-f,22232c0 (scratch folder; set point 1000 ps),ECO global route (rev B),1.1,0.0,7.9,,,,eco-5.rst
eco-5-f-routed,22232c0 (scratch folder; own extraction),ECO final (rev B),-22.9,-0.068,7.9,,0,,eco-5.rst
eco-5-g,22232c0 with repair margins 60 and 70 ps (not kept),ECO global route (rev B),-1.0,-0.001,7.9,,,,eco-5.rst
signoff-6,af3349b (clean checkout; one make signoff of both revisions),final,1.1,0,7.9,,0,,signoff-6.rst
signoff-6-revb,af3349b (same run; rev B part),ECO final (rev B),-127.9,-9.127,7.9,,0,,signoff-6.rst
eco-6,3e74f62 stage on eco-5 trial f's scratch route (own extraction),ECO final (rev B),1.1,0,7.9,,0,,eco-6.rst
signoff-7,3e74f62 (clean checkout; one make signoff of both revisions),final,1.1,0,7.9,,0,,signoff-7.rst
signoff-7-revb,3e74f62 (same run; rev B part; routing check failed on the swap stage's database write),ECO final (rev B),1.1,0,7.9,,,,signoff-7.rst
signoff-8,e32291c (clean checkout; make signoff-reva then make signoff-revb),final,24.9,0,12.3,,0,,signoff-8.rst
signoff-8-revb,e32291c (same run; rev B part; sign-off run repeated at 47b3b56 with the frozen exceptions renamed),ECO final (rev B),11.5,0,11.4,,0,,signoff-8.rst
eco-7,this commit on the rev A final database of signoff-8 (scratch folder),ECO global route (rev B; not routed),-66.7,-0.425,20.2,,,,eco-7.rst
signoff-9,69682b2 to polish then bb33f81 (clean checkout; make signoff-reva resumed at the swap stage),final,8.1,0,9.9,,0,,signoff-9.rst
signoff-9-revb,bb33f81 (same run; rev B part; its sign-off run at 3e8a95c),ECO final (rev B),-78.1,-1.722,8.3,,0,,signoff-9.rst
eco-8a,scratch copy of 5615325's flow/eco.tcl with the compares at ack_seq_q (signoff-9's rev A database; not committed),ECO global route (rev B; not routed),-155.8,-4.991,9.1,,,,signoff-10.rst
eco-8b,as eco-8a with a set point of 1100 ps (not committed),ECO global route (rev B; not routed),-177.6,-8.325,9.1,,,,signoff-10.rst
signoff-10-revb,7927317 (fresh clone over a copy of signoff-9's build; patch and route of signoff-9 taken over; swap and sign-off rerun),ECO final (rev B),-83.7,-6.336,8.3,,0,,signoff-10.rst
signoff-11-revb,c2d3b5d (fresh clone over a copy of signoff-9's build; patch to sign-off rerun on signoff-9's rev A database),ECO final (rev B),-60.1,-3.066,6.7,,0,,signoff-10.rst
place-6a,uniform ranks over the column (not committed),place,-139.6,-6.403,11.3,,,,place-6.rst
place-6b,free placement scaled onto the column (not committed),place,-62.5,-0.592,11.3,,,,place-6.rst
place-6c,quadratic placement scaled onto the column with a 1 um margin (not committed),place,-63.6,-0.558,11.4,,,,place-6.rst
place-6,3e71c3b (make ci at 12 threads),place,-58.6,-0.579,11.3,,,,place-6.rst
signoff-12,9ebf2f0 (clean checkout; make signoff),final,-5.3,-0.005,12.3,3002,0,,signoff-12.rst
signoff-12-revb,9ebf2f0 (same run; rev B part; stopped in its route),ECO global route (rev B; own decide-cycle figure; route stopped),-438.5,,,,,,signoff-12.rst
place-7,6100a3f (make place at 8 threads),place,-45.5,-0.339,11.2,,,,place-7.rst
signoff-13,6100a3f (clean checkout; make signoff),final,8.1,0,9.9,0,0,,signoff-13.rst
signoff-13-revb,6100a3f (same run; rev B part),ECO final (rev B),-52.8,-2.566,6.7,,0,,signoff-13.rst
