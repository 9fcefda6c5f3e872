run,level,stage,outline_um,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,utilization,cells,slvt_share,commit,record
s01,vcache_slice,synth,-,-37 (estimate),-,-,-,-,11736,-,84700,0.154,1d95749 + uncommitted RTL,slice-first-synthesis.rst
s02,vcache_slice,place,291.6x162.0,-328.4,-472.3,-10.4 (ideal clock),-,-,13105,0.610,95021,0.094,1d95749 + uncommitted RTL,slice-placement-timing.rst
s03,vcache_slice,place,291.6x162.0,-147.7,-135.2,-10.6 (ideal clock),-,-,13346,0.614,94462,0.109,1d95749 + uncommitted RTL,slice-placement-timing.rst
s04,vcache_slice,cts,291.6x162.0,-84.9,-375.5,17.7 SS / 5.6 FF,-,-,13806,0.624,97329,0.129,1d95749 + uncommitted RTL,slice-outline.rst
s05,vcache_slice,place,291.6x162.0,-138.6,-146.1,-10.4 (ideal clock),-,-,13296,0.613,93230,0.130,1d95749 + uncommitted RTL,slice-outline.rst
s06,vcache_slice,cts,291.6x162.0,-109.6,-386.2,19.0 SS / 5.9 FF,-,-,14009,0.628,99983,0.153,1d95749 + uncommitted RTL,slice-outline.rst
s07,vcache_slice,place,291.6x168.48,-138.1,-125.1,-12.0 (ideal clock),-,-,13222,0.588,92894,0.098,1d95749 + uncommitted RTL,slice-outline.rst
s08,vcache_slice,cts,291.6x168.48,-152.8,-398.5,20.5 SS / 5.1 FF,-,-,13686,0.597,96508,0.104,1d95749 + uncommitted RTL,slice-outline.rst
t02,vcache,place,704.16x352.08,-69.8,-6.15,19.7 (ideal clock),-,-,14026,0.836,84503,0.032,5ba93fa + uncommitted RTL and flow,top-placement.rst
t03,vcache,place,704.16x352.08,-647.5,-450.2,0.3 (ideal clock),-,-,16136,0.844,103876,0.191,5ba93fa + uncommitted RTL and flow,top-placement.rst
t04,vcache,place,704.16x352.08,-225.4,-37.4,16.4 (ideal clock),-,-,14601,0.838,89248,0.050,5ba93fa + uncommitted RTL and flow,top-placement.rst
t05,vcache,place (failed),704.16x352.08,-,-,-,-,-,-,-,-,-,5ba93fa + uncommitted RTL and flow,top-placement.rst
t06,vcache,place,726.34x363.17,-213.3,-22.8,16.0 (ideal clock),-,-,14589,0.816,88850,0.041,5ba93fa + uncommitted RTL and flow,top-placement.rst
t01,vcache,synth,-,-32 (estimate),-,-,-,-,-,-,74817,-,1d95749 + uncommitted RTL,top-first-synthesis.rst
t07,vcache,place,726.34x363.17,-166.1,-70.0,14.2 (ideal clock),-,-,15422,0.819,98097,0.036,5ba93fa + uncommitted RTL and flow,top-placement.rst
s09,vcache_slice,place,291.6x168.48,-216.3,-299.1,-10.4 (ideal clock),-,-,13738,0.598,96305,0.088,1d95749 + uncommitted RTL,slice-outline.rst
s10,vcache_slice,cts,291.6x168.48,-132.4,-554.9,18.1 SS / 6.0 FF,-,-,14279,0.609,100167,0.101,1d95749 + uncommitted RTL,slice-outline.rst
s11,vcache_slice,grt,291.6x168.48,-,-,-,24884 (layer total),-,14279,0.609,100167,0.101,3c3774f + uncommitted RTL and flow,slice-routing.rst
s12,vcache_slice,grt,291.6x168.48,-160.9 (cts),-1199.1 (cts),19.2 SS / 5.7 FF (cts),18814 gcell edges,-,14823,0.621,106410,0.146,3c3774f + uncommitted RTL and flow,slice-routing.rst
s13,vcache_slice,grt,291.6x168.48,-,-,-,16947 gcell edges,-,-,-,-,-,3c3774f + uncommitted RTL and flow,slice-routing.rst
s14,vcache_slice,grt,291.6x168.48,-148.4 (cts),-1202.8 (cts),15.9 SS / 5.0 FF (cts),9194 gcell edges,-,14852,0.621,106498,0.150,3c3774f + uncommitted RTL and flow,slice-routing.rst
s15,vcache_slice,grt,291.6x168.48,-194.7 (cts),-1196.4 (cts),18.9 SS / 6.0 FF (cts),4390 on 4079 gcell edges,-,-,-,-,-,3c3774f + uncommitted RTL and flow,slice-routing.rst
s16,vcache_slice,grt,291.6x168.48,-202.3,-1278.4,22.7 SS / 8.0 FF,80,-,15094,0.626,111343,0.168,3c3774f + uncommitted RTL and flow,slice-routing.rst
s17,vcache_slice,grt,291.6x168.48,-201.8,-1290.3,22.7 SS / 5.8 FF,58,-,-,0.626,111307,-,3c3774f + uncommitted RTL and flow,slice-routing.rst
s18,vcache_slice,grt,291.6x168.48,-199.6,-1272.3,14.0 SS / 5.1 FF,22,-,15044,0.625,109343,0.188,3c3774f + uncommitted RTL and flow,slice-routing.rst
s19,vcache_slice,grt,291.6x168.48,-215.9,-1405.9,19.5 SS / 7.4 FF,14,-,15001,0.624,109002,0.179,3c3774f + uncommitted RTL and flow,slice-routing.rst
s20,vcache_slice,grt,291.6x168.48,-168.7,-1239.9,14.8 SS / 8.0 FF,26,-,14990,0.624,108591,0.168,3c3774f + uncommitted RTL and flow,slice-routing.rst
s21,vcache_slice,final,291.6x168.48,-136.1 SS / +61.0 FF,-839.5,17.7 SS / 3.4 FF,26 (s20),0,14990,0.624,108591,0.168,3c3774f + uncommitted RTL and flow,slice-routing.rst
s22,vcache_slice,grt,291.6x168.48,-163.8,-1231.2,22.1 SS / 7.9 FF,22,-,14897,0.622,107238,0.167,3c3774f + uncommitted RTL and flow,slice-scan.rst
s23,vcache_slice,final,291.6x168.48,-230.8 SS / +21.4 FF,-1394.8,22.5 SS / 7.7 FF,87,0,15608,0.637,106505,-,3c3774f + uncommitted RTL and flow,slice-routing.rst
s24,vcache_slice,final,291.6x168.48,-167.3 SS / -19.2 FF,-1117.5,21.3 SS / 7.4 FF,11,0,16400,0.653,115400,0.093,3c3774f + uncommitted RTL and flow,slice-routing.rst
s25,vcache_slice,final,291.6x168.48,-143.9 SS / +50.1 FF,-860.9,24.2 SS / 6.3 FF,7,0,16521,0.655,114798,0.090,3c3774f + uncommitted RTL and flow,slice-routing.rst
t08,vcache,place,726.34x363.17,-120.2,-43.01,21.2 (ideal clock),-,-,15412,0.819,98056,-,5ba93fa + uncommitted RTL and flow,top-timing.rst
t09,vcache,place,726.34x363.17,-264.5,-34.29,20.3 (ideal clock),-,-,15046,-,87527,-,5ba93fa + uncommitted RTL and flow,top-timing.rst
t10,vcache,place,726.34x363.17,-118.4,-2.57,9.4 (ideal clock),-,-,15147,-,88489,-,5ba93fa + uncommitted RTL and flow,top-timing.rst
t11,vcache,place,726.34x363.17,-219.6,-69.05,21.7 (ideal clock),-,-,15552,-,91020,-,5ba93fa + uncommitted RTL and flow,top-timing.rst
t12,vcache,place,726.34x363.17,-120.2,-4.92,20.7 (ideal clock),-,-,-,-,-,-,5ba93fa + uncommitted RTL and flow,top-timing.rst
t13,vcache,place,726.34x363.17,-132.0 (top-owned -33.3),-3.32,22.7 (ideal clock),-,-,15183,0.819,88938,0.020,5ba93fa + uncommitted RTL and flow,top-timing.rst
t14,vcache,cts,726.34x363.17,-207.3,-157.88,17.5 SS / -85.4 FF,-,-,15515,0.820,90828,0.036,5ba93fa + uncommitted RTL and flow,top-timing.rst
r01,vcache_slice,place,291.6x168.48,-223.7,-736.5,-10.4 (ideal clock),-,-,14162,0.607,100949,0.104,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r02,vcache_slice,place,291.6x168.48,-177.5,-778.5,-10.4 (ideal clock),-,-,14355,0.611,94296,0.064,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r03,vcache_slice,place,291.6x168.48,-211.9,-765.7,-10.4 (ideal clock),-,-,-,-,-,-,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r04,vcache_slice,place,291.6x168.48,-145.7,-647.7,-10.4 (ideal clock),-,-,-,-,-,-,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r05,vcache_slice,place,291.6x168.48,-217.6,-708.7,-11.5 (ideal clock),-,-,-,-,-,-,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r06,vcache_slice,place (failed),291.6x168.48,-,-,-,-,-,-,-,-,-,5b41d63 + uncommitted RTL,slice-rtl-timing.rst
r07,vcache_slice,place,291.6x168.48,-166.2,-707.8,-,-,-,-,-,107386,0.039,5b41d63 + uncommitted RTL and scan stitch,slice-rtl-timing.rst
r08,vcache_slice,place,291.6x168.48,-168.6,-542.6,-5.8 (ideal clock),-,-,12115,0.565,80811,0.039,5b41d63 + uncommitted RTL and scan stitch,slice-rtl-timing.rst
s26,vcache_slice,final,291.6x168.48,-39.3 SS / +121.6 FF,-0.4,21.6 SS / 7.1 FF,7,0,12616,0.576,85918,0.096,aea557e,ci-build.rst
t15,vcache,place,726.34x363.17,-10.7,-0.17,22.6 (ideal clock),-,-,15275,0.819,90297,0.048,aea557e,ci-build.rst
s27,vcache_slice,final and whole sign-off,291.6x168.48,-39.3 SS (sign-off -38.9),-0.4,21.6 SS / 7.1 FF,7,0,12616,0.576,85918,0.096,6f162dc,first-signoff.rst
s28,vcache_slice,final,272.16x168.48,-70.0,-48.18,29.9 SS / -5.0 FF,-,0,-,0.625,-,0.102,6f162dc + uncommitted RTL and flow,slice-rtl-freeze.rst
s29,vcache_slice,final,272.16x168.48,-115.7,-7.16,22.6 SS / 2.7 FF,-,0,-,0.617,-,-,6f162dc + uncommitted flow,slice-rtl-freeze.rst
s30,vcache_slice,final,272.16x168.48,-102.9,-4.37,21.3 SS / 5.3 FF,-,0,-,0.619,-,-,6f162dc + uncommitted flow,slice-rtl-freeze.rst
s31,vcache_slice,final,272.16x168.48,21.4,0.0,19.6 SS / 7.2 FF,-,0,12626,0.617,85784,0.140,680810b + uncommitted flow,slice-rtl-freeze.rst
s32,vcache_slice,final,272.16x168.48,19.6,0.0,20.3 SS / 6.2 FF,7,0,12698,0.618,86384,0.158,680810b + uncommitted flow,slice-rtl-freeze.rst
s33,vcache_slice,final,272.16x168.48,13.9,0.0,-,-,0,12659,0.618,85073,0.160,680810b + uncommitted flow,slice-rtl-freeze.rst
t16,vcache,route (final failed),726.34x363.17,-207.5 (global route),-129.9,19.0 SS / -59.9 FF,195,642,16726,0.824,106403,0.103,6f162dc,top-routing.rst
t17,vcache,final,726.34x363.17,-187.2,-148.53,25.1 SS / -85.3 FF,36,0,16656,-,103833,-,680810b + uncommitted flow,top-routing.rst
t18,vcache,final,726.34x363.17,-160.9,-147.02,25.6 SS / -78.3 FF,16,0,16844,0.775,107958,0.097,680810b + uncommitted flow,top-routing.rst
s34,vcache_slice,final and whole sign-off,272.16x168.48,15.6,0.0,18.0 SS / 3.7 FF,7,0,12687,0.618,85633,0.135,f838d2d,slice-signoff.rst
t19,vcache,final and whole sign-off,726.34x363.17,-95.4,-89.27,14.0 SS / -65.3 FF (two corners in one session),52,0,16916,0.775,107411,0.089,f838d2d,top-signoff.rst
s35,vcache_slice,final and whole sign-off,272.16x168.48,8.5,0.0,19.7 SS / 3.7 FF,39,0,12765,0.620,86630,0.131,0904512,slice-signoff.rst
t20,vcache,final,726.34x363.17,-126.5,-103.58,20.5 SS / 7.2 FF,-,0,-,-,-,-,0904512 before its ECO stage,top-closure.rst
t21,vcache,final after ECO,726.34x363.17,-66.9,-50.94,11.5 SS / 4.3 FF,-,0,-,-,-,-,0904512,top-closure.rst
t22,vcache,final after ECO and whole sign-off (stopped in the audits),726.34x363.17,-48.8,-33.95,21.2 SS / 1.8 FF,22,0,16531,0.774,103309,0.105,a449782,top-signoff-t22.rst
t23,vcache,final after ECO,726.34x363.17,-357.9,-8.39,16.6 SS / 1.7 FF,819,382,51561,0.908,219498,0.102,58cc32f before its reserve round the fetch-ahead buffer,top-closure-t26.rst
t24,vcache,final after ECO,726.34x363.17,-35.4,-1.17,15.9 SS / 2.3 FF,20,138,51227,0.906,217603,0.108,58cc32f before its M6 strap centring,top-closure-t26.rst
t25,vcache,final after ECO and sign-off (stopped after its placement check failed),726.34x363.17,-54.7,-0.62,14.9 SS / 1.8 FF,36,0,-,-,217069,-,58cc32f,top-closure-t26.rst
t26,vcache,final after ECO and whole sign-off,726.34x363.17,-42.3,-1.59,23.6 SS / 1.3 FF,36,0,-,-,-,-,9ae12f3,top-signoff-t26.rst
s36,vcache_slice,final and whole sign-off (audits stopped at their time-out and passed in a run of their own),272.16x168.48,1.7,0.0,21.7 SS / 7.4 FF,-,0,12812.9,0.621,86864,0.144,3c1849c,slice-signoff.rst
t29,vcache,final after ECO and runs of some checks,726.34x363.17,-7.5,-0.0075,10.7 SS / 2.2 FF,-,0,-,-,59062,0.106,7e8e8b0,top-signoff-t29.rst
t30,vcache,final after ECO (setup and hold repair again),726.34x363.17,-31.7,-,-,-,0,-,-,-,-,7e8e8b0 and an ECO change not kept,top-closure-t29.rst
t31,vcache,final after ECO (hold buffers off paths under the setup margin, none taken off),726.34x363.17,-7.5,-0.0075,10.7 SS / 2.2 FF,-,0,-,-,-,-,7e8e8b0 and an ECO change not kept,top-closure-t29.rst
t32,vcache,final after ECO (hold buffers off paths under the setup margin, none taken off),726.34x363.17,-7.5,-0.0075,10.7 SS / 2.2 FF,-,0,-,-,-,-,7e8e8b0 and an ECO change not kept,top-closure-t29.rst
t33,vcache,final after ECO (hold buffers off paths under the setup margin, none taken off),726.34x363.17,-7.5,-0.0075,10.7 SS / 2.2 FF,-,0,-,-,-,-,7e8e8b0 and an ECO change not kept,top-closure-t29.rst
t34,vcache,final after ECO (a hold buffer taken off),726.34x363.17,-11.9,-0.0132,11.2 SS / 2.4 FF,-,0,-,-,-,-,7e8e8b0 and an ECO change not kept,top-closure-t29.rst
t35,vcache,final after ECO (late clock on one early port register),726.34x363.17,-5.0,-0.005,10.7 SS / 2.2 FF,-,0,-,-,-,-,7e8e8b0 and an ECO change refined in 4f45068,top-closure-t36.rst
s37,vcache_slice,final and whole sign-off (SIGNOFF PASS),272.16x168.48,1.7,0.0,21.7 SS / 7.4 FF,-,0,12812.9,0.621,86864,0.144,4f45068,slice-signoff.rst
t36,vcache,final after ECO (late clock on six early port registers) and whole sign-off (SIGNOFF FAIL on a stale levels row alone; IR open; constraint audits pass),726.34x363.17,2.4,0.0,10.8 SS / 2.3 FF,-,0,-,-,-,0.106,4f45068,top-signoff-t36.rst
t37a,vcache,final with the denser mesh in the grid stage (not kept: placement moved 17008 cells),726.34x363.17,-130.3,-1.1556,16.9 SS / 5.3 FF,34 gcell edges,0,-,-,-,0.096,8af1e5e and an uncommitted grid change,top-closure-t37.rst
t37,vcache,final after the upper grid stage (t36 routed with the M8 and M9 mesh laid again) and whole sign-off (SIGNOFF OPEN; IR on VSS the one open item),726.34x363.17,1.5,0.0,10.5 SS / 2.4 FF,-,0,-,0.928,-,0.106,8bb89ce,top-closure-t37.rst
t38,vcache,final after the ECO with the register files clock buffers moved to their rail stacks and the upper grid stage,726.34x363.17,1.3,0.0,10.4 SS / 2.4 FF,-,0,-,0.928,-,0.106,4788832,top-closure-t37.rst
s37r,vcache_slice,release run of the s37 build (SIGNOFF PASS with --release),272.16x168.48,11.0 (sign-off),0.0,21.5 SS / 7.3 FF,-,0,12812.9,0.621,86864,0.144,4788832,slice-signoff.rst
t38r,vcache,release run of the t38 layout rebuilt from a clean clone (SIGNOFF FAIL: levels and record; the slices taken at 0 W),726.34x363.17,1.5 (sign-off),0.0,14.0 SS / 1.4 FF,-,0,-,0.928,-,0.106,a3c20f4,top-signoff-t38.rst
s37r2,vcache_slice,release run of the s37 layout rebuilt from a clean clone (SIGNOFF PASS with --release),272.16x168.48,11.0 (sign-off),0.0,21.5 SS / 7.3 FF,-,0,12813,0.621,86864,0.144,a3c20f4,top-signoff-t38.rst
s38,vcache_slice,final and whole sign-off up to IR drop (stopped; IR on VSS 0.621% against 0.6%),272.16x168.48,14.4,0.0,22.4 SS / 5.0 FF,-,0,12809.9,0.621,86439,0.156,05a9822,top-closure-t39.rst
s39,vcache_slice,final with clock buffers moved to the rail stacks after repair (not kept),272.16x168.48,-1.9,-0.002,21.6 SS / 6.8 FF,-,0,-,-,-,-,bd84b90 and an earlier place of the move,top-closure-t39.rst
s40,vcache_slice,final with clock buffers moved to the rail stacks ahead of repair; IR in sign-off VDD 0.377% VSS 0.515%,272.16x168.48,4.2,0.0,17.5 SS / 4.5 FF,-,0,12830.5,0.621,86898,0.152,bd84b90,top-closure-t39.rst
s40s,vcache_slice,whole sign-off of run s40 (SIGNOFF PASS in 55 minutes),272.16x168.48,6.4 (sign-off),0.0,4.2 FF (sign-off),-,0,12830.5,0.621,71087 at synthesis,0.152,bd84b90,slice-signoff.rst
b38,vcache,final of commit f4ca3eb rebuilt on this machine (the RTL and flow of run t38),726.34x363.17,1.3,0.0,10.4 SS / 2.4 FF,-,0,-,0.928,446049,0.097,f4ca3eb,top-closure-t39.rst
t39,vcache,final with 32 runs in flight and the flow unchanged,726.34x363.17,-30.2,-0.421,23.3 SS / 3.9 FF,24 gcell edges at global route,0,-,0.928,457865,0.087,05a9822,top-closure-t39.rst
t40,vcache,final with a late clock on missing port registers at the tree,726.34x363.17,-21.8,-0.461,14.7 SS / 3.0 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t41,vcache,final with kept input port buffers and the late clock at the tree,726.34x363.17,-24.1,-1.122,19.2 SS / 5.5 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t42,vcache,final with kept input port buffers alone,726.34x363.17,-14.6,-0.135,20.2 SS / 5.9 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t43,vcache,final of run t42 with the ECO's moves round shared hold buffers,726.34x363.17,-14.6,-0.132,20.2 SS / 4.6 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t43b,vcache,final of run t43 with the ECO's late clock floors at 35 ps launched and 13 ps hold (3 buffers; not kept),726.34x363.17,-14.6,-0.111,18.5 SS / 3.5 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t44,vcache,final of run t43 with a hold margin of 2 ps,726.34x363.17,-11.0,-0.049,15.7 SS / 1.1 FF,-,0,-,0.928,-,-,05a9822 and uncommitted flow changes,top-closure-t39.rst
t45,vcache,final of run t43 with the attribute budget 60 ps tighter before the tree,726.34x363.17,-6.2,-0.011,18.6 SS / 2.7 FF,-,0,-,0.928,456534,0.093,05a9822 and uncommitted flow changes,top-closure-t39.rst
t46,vcache,final of run t45 with 70 ps and a hold margin of 2 ps,726.34x363.17,-12.0,-0.047,9.2 SS / 4.2 FF,-,0,-,0.928,453624,0.093,05a9822 and uncommitted flow changes,top-closure-t39.rst
t47,vcache,final of run t45 on slice s40 with the ECO's late clock on registers alone (design of record; not signed off),726.34x363.17,-29.3,-0.244,10.9 SS / 3.0 FF,-,0,-,0.928,457562,0.088,3e470bd,top-closure-t39.rst
t47p,vcache,sign-off's slack electrical and IR checks alone on run t47 (slack FAIL on 29 endpoints; electrical and IR pass; clocks stopped without a result),726.34x363.17,-29.9 (sign-off),-0.232,2.4 FF (sign-off),-,-,-,0.928,-,-,71103c4,top-closure-t39.rst
t48,vcache,final: RTL select (a00898f) and the attribute port's registers on one tap fed like a tile's,726.34x363.17,-24.8,-0.615,16.5 SS / 1.8 FF,-,0,-,0.928,-,-,a00898f and uncommitted flow changes,top-closure-t48.rst
t49,vcache,final: the attribute port's tap after the delay stages with LVT pads (five),726.34x363.17,-2.2,-0.007,-0.3 SS / 2.6 FF,-,0,-,0.928,472483,0.110,a00898f and uncommitted flow changes,top-closure-t48.rst
t50,vcache,final: six LVT pads and engine output port buffers raised,726.34x363.17,-21.9,-0.153,6.9 SS / 4.4 FF,-,0,-,0.928,471534,0.113,a00898f and uncommitted flow changes,top-closure-t48.rst
t51,vcache,final: the ECO takes spare hold buffers off missing paths before its repairs,726.34x363.17,-22.0,-0.153,6.9 SS / 4.4 FF,-,0,-,0.928,-,-,a00898f and uncommitted flow changes,top-closure-t48.rst
t52,vcache,final: the same again on the extraction after routing,726.34x363.17,-2.1,-0.002,6.5 SS / 4.4 FF,-,0,-,0.928,-,-,a00898f and uncommitted flow changes,top-closure-t48.rst
t53,vcache,final: margin plus 1 ps and single-endpoint fan-out,726.34x363.17,-6.2,-0.021,0.2 SS / 5.6 FF,-,0,-,0.928,-,-,a00898f and uncommitted flow changes,top-closure-t48.rst
t54,vcache,final: the second ECO round also repairs setup and hold,726.34x363.17,-20.9,-0.089,6.9 SS / 5.0 FF,-,0,-,0.928,-,-,a00898f and uncommitted flow changes,top-closure-t48.rst
t55,vcache,final: a third ECO round that only takes spare hold buffers off (sign-off: IR drop on VSS 1.825% at a register file clock buffer),726.34x363.17,+4.4,0,6.9 SS / 5.0 FF,-,0,-,0.928,470760,0.114,57d464f,top-closure-t48.rst
t55p,vcache,whole sign-off on run t55 stopped after its IR check failed (21 checks passed; slack 54 of 54),726.34x363.17,+5.5 (sign-off),0,4.8 FF (sign-off),-,-,-,0.928,-,-,947de17,top-closure-t48.rst
t56,vcache,final of run t55 with the register file clock buffers moved across rows after the last ECO round (design of record; whole sign-off FAIL on levels alone),726.34x363.17,+4.4,0,6.9 SS / 5.0 FF,-,0,-,0.928,-,-,6bd7749,top-closure-t48.rst
s40r,vcache_slice,whole sign-off of run s40 again on the sources of commit bf67aa8 (SIGNOFF PASS; 28 checks; the same figures),272.16x168.48,+6.4 (sign-off),0,4.2 FF (sign-off),-,-,-,-,-,-,bf67aa8,top-closure-t48.rst
t56l,vcache,sign-off's levels check alone on run t56 against the slice's run s40r (PASS),726.34x363.17,-,-,-,-,-,-,0.928,-,-,9a371f5,top-closure-t48.rst
t56f,vcache,runs s40 and t56 rebuilt by CI at commit 2dd03f5 (CI FAIL: the floorplan check's scan trace stopped at a delay cell on scan_en; every other target passed),726.34x363.17,+4.4,0,5.0 FF,-,0,-,0.928,-,-,2dd03f5,top-closure-t48.rst
t56s,vcache,second whole sign-off of run t56 against the slice's run s40r (SIGNOFF PASS; 30 checks; the same figures),726.34x363.17,+5.4 (sign-off),0,4.8 FF (sign-off),-,-,-,0.928,-,-,f82b2d2,top-closure-t48.rst
t56c,vcache,runs s40 and t56 rebuilt by .ci/run on a clean clone with an empty home folder (CI pass; 70 minutes; the flow check's figures equal run t56's),726.34x363.17,+4.4,0,5.0 FF,-,0,-,0.928,-,-,445b3f4,top-closure-t48.rst
t56c2,vcache,runs s40 and t56 rebuilt by .ci/run on a clean clone with an empty home folder after the floorplan check's buffer procs were merged (CI pass; 4171 s),726.34x363.17,+4.4,0,5.0 FF,-,0,-,0.928,-,-,137c4e0,top-closure-t48.rst
