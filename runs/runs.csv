run,commit,top,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,utilization_pct,record
bringup,5fb975c,provisional,detailed placement,-22.5,-76.5,15.6,0.0994,not routed,17836.9,51268,58.1,bringup.rst
fullrtl1,65918d5,scilly_icic,detailed placement,-77.6,-1128.4,6.2,0.0992,not routed,42617.4,258927,62.8,fullrtl1.rst
ci1,7e885f0,scilly_icic,detailed placement,-20.5,-158.8,8.2,0.0990,not routed,39961.6,229575,62.1,ci1.rst
ci2,b656b80,scilly_icic,detailed placement,-23.2,-126.4,8.9,0.0986,not routed,36850.5,202409,62.0,ci1.rst
ci3,02e47d6,scilly_icic,detailed placement,-25.5,-494.0,8.9,0.0991,not routed,17672.2,143546,61.2,ci3.rst
ci4,3bbe7fc,scilly_icic,detailed placement,-10.3,-73.7,9.3,,not routed,17652.8,143018,,ci3.rst
signoff1,cf5b63f,scilly_icic,GDS and whole sign-off,+20.6,0.0,+7.3,0 (global routing),23894 (103 of 513 windows),18653.1,152102,63.7,signoff1.rst
ci5,193cc82,scilly_icic,detailed placement (CI),-9.1,-56.0,6.6,,not routed,17722.8,143958,61.3,signoff2.rst
signoff2,193cc82,scilly_icic,GDS and whole sign-off,+24.0,0.0,+3.2,0 (global routing),0 (103 of 513 windows),18818.0,154143,64.0,signoff2.rst
signoff3,193cc82,scilly_icic,GDS and whole sign-off (rtl alone on 346765c),+24.0,0.0,+3.2,0 (global routing),0 (103 of 513 windows),18818.0,154143,64.0,signoff2.rst
ci7,8fe65af,scilly_icic,detailed placement (CI),-2.3,-2.4,19.3,,not routed,17608.5,139138,61.1,signoff4.rst
signoff4,84f3f06,scilly_icic,GDS and whole sign-off (make signoff),+39.9,0.0,+5.7,0 (global routing),0 (103 of 513 windows),18677.2,150785,63.7,signoff4.rst
ci8,0385b47,scilly_icic,detailed placement (CI),-2.3,-2.4,19.3,,not routed,17608.5,139138,61.1,signoff5.rst
signoff5,a96d2ac,scilly_icic,GDS and whole sign-off (make signoff): SIGNOFF PASS,+39.9,0.0,+5.7,0 (global routing),0 (103 of 513 windows),18677.2,150785,63.7,signoff5.rst
ci9,e4a1fb1,scilly_icic,detailed placement (CI),-2.3,-2.4,19.3,,not routed,17608.5,139138,61.1,signoff5.rst
views1,ac7ad32,scilly_icic,hand-off views from the signoff5 database (make handoff; make views),,,,,,,,,release1.rst
release0,a9479e8,scilly_icic,whole sign-off with the release bars on the signoff5 database (trial): SIGNOFF PASS,+39.9,0.0,+5.7,0 (global routing),0 (103 of 513 windows),18677.2,150785,63.7,release1.rst
ci10,8bd1482,scilly_icic,detailed placement (CI),-2.3,-2.4,19.3,,not routed,17608.5,139138,61.1,release1.rst
signoff6,8bd1482,scilly_icic,GDS and whole sign-off (make signoff from a clean checkout): SIGNOFF PASS,+39.9,0.0,+5.7,0 (global routing),0 (103 of 513 windows),18677.2,150785,63.7,release1.rst
release1,8bd1482,scilly_icic,whole sign-off with the release bars (signoff run --release on the signoff6 build): SIGNOFF PASS,+39.9,0.0,+5.7,0 (global routing),0 (103 of 513 windows),18677.2,150785,63.7,release1.rst
ci11,6eae972,scilly_icic,detailed placement (CI),-2.3,-2.4,19.3,,not routed,17608.5,139138,61.1,release1.rst
area1,2ed60a3 + placement setting,scilly_icic,global routing (cells and area after the clock trees),+15.6,0.0,+9.2,0 (2 edges over the adjusted capacity with free tracks),not routed,18060.6,140224,62.0,area.rst
area2,2ed60a3 + repair and scan order,scilly_icic,global routing (cells and area after the clock trees),+12.4,0.0,+7.6,0 (2 edges over the adjusted capacity with free tracks),not routed,17660.0,127497,61.2,area.rst
area3,2ed60a3 + hold margin trial,scilly_icic,routed (flow final report),+17.4,0.0,+12.2,0 (1 edge over the adjusted capacity with free tracks),0 (router),17666.4,127514,61.2,area.rst
area5,2ed60a3 + slack for area (7 threads),scilly_icic,global routing (cells and area after the clock trees),+15.8,0.0,+7.1,not read,not routed,17730.9,128353,not read,area.rst
area6,2ed60a3 + lower price of area (7 threads),scilly_icic,global routing (cells and area after the clock trees),+13.5,0.0,+6.6,0 (7 edges over the adjusted capacity with free tracks),not routed,17744.2,128188,not read,area.rst
area7,2ed60a3 + density 0.72,scilly_icic,global routing (cells and area after the clock trees),+15.4,0.0,+7.3,not read,not routed,17696.3,127693,not read,area.rst
area8,2ed60a3 + delay cells and hold at global routing,scilly_icic,routed (flow final report),+19.3,0.0,+23.4,0 (1 edge over the adjusted capacity with free tracks),0 (router),17521.4,127558,60.9,area.rst
area9,2ed60a3 + placement not timing-driven (7 threads),scilly_icic,clock trees,+31.1,0.0,+13.8,not routed,not routed,17557.3,127877,not read,area.rst
area10,2ed60a3 + setup repair without rebuffering,scilly_icic,routed (flow final report),+16.9,0.0,+11.4,0 (1 edge over the adjusted capacity with free tracks),0 (router),17060.0,117286,60.0,area.rst
area10-slack,2ed60a3 + setup repair without rebuffering,scilly_icic,sign-off slack and electrical checks on the area10 database: PASS,,,,,,,,,area.rst
b11,002c5b6,scilly_icic,GDS (flow from an empty build folder),+16.9,0.0,+11.4,0 (1 edge over the adjusted capacity with free tracks),0 (router),17060.0,117286,60.0,area.rst
views2,0b37d29,scilly_icic,hand-off views from the b11 database (make handoff; make views),,,,,,,,,area.rst
ci12,6069988,scilly_icic,detailed placement (CI),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,area.rst
pol1,08a9081 + synthesis allowed to store a register's complement,scilly_icic,detailed placement and equivalence (netlist byte for byte that of 08a9081),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,area.rst
pol2,08a9081 + synthesis allowed to store a complement and to rebuild the logic between registers,scilly_icic,detailed placement and equivalence,-169.9,-7660.1,12.8,,not routed,15858.9,106818,57.5,area.rst
sig8,08a9081,scilly_icic,GDS and part of sign-off (make signoff from a clean checkout; stopped by hand: no locked copy beside the checkout),+16.9,0.0,+11.4,0 (1 edge over the adjusted capacity with free tracks),0 (router),17060.0,117286,60.0,release2.rst
sig9,08a9081,scilly_icic,GDS and whole sign-off (make signoff from a clean checkout): SIGNOFF PASS,+26.9,0.0,+5.7,0 (1 edge over the adjusted capacity with free tracks),0 (103 of 513 windows),17060.0,117286,60.4,release2.rst
ci13,037ee40,scilly_icic,CI stopped by hand after pytest failed to install,,,,,,,,,release2.rst
release2,d38a514,scilly_icic,whole sign-off with the release bars (signoff run --release on the sig9 build): SIGNOFF PASS,+26.9,0.0,+5.7,0 (1 edge over the adjusted capacity with free tracks),0 (103 of 513 windows),17060.0,117286,60.4,release2.rst
ci14,d38a514,scilly_icic,detailed placement (CI),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,release2.rst
ci15,75c7d1d,scilly_icic,detailed placement (CI),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,release2.rst
release2-stopped,037ee40,scilly_icic,release bars (signoff run --release on the sig9 build; stopped by hand after rebuilt lock and placement passed when CI on 037ee40 failed),,,,,,,,,release2.rst
prec1,f860e5e,scilly_icic_eco1,model: rho_e clipping at 12 points in each format (none clipped in ECO 1),,,,,,,,,eco1.rst
ber1,f860e5e,scilly_icic_eco1,model: BER tables at both formats (no point worse),,,,,,,,,eco1.rst
eco1a,f860e5e (uncommitted edit),scilly_icic_eco1,ECO repair rounds on extracted parasitics (54 divider ends set apart),-385.0,,+5.2,,,,,,eco1.rst
eco1b,f860e5e (uncommitted edit),scilly_icic_eco1,ECO final with repair on estimates (575 frozen cells moved),+8.6,0.0,+13.2,,0,17280.0,119511,60.4,eco1.rst
e1t1,f860e5e (uncommitted edit),scilly_icic_eco1,sign-off --only frozen slack electrical clocks on eco1b: frozen FAIL (1069 changes) slack PASS; clocks stopped,,,,,,,,,eco1.rst
eco1c,f860e5e (uncommitted edit),scilly_icic_eco1,ECO final with frozen cells locked (0 moved),+1.5,0.0,+13.4,,0,17270.4,119445,,eco1.rst
eco1d,caad228,scilly_icic_eco1,ECO final with the quotient bits copied (2605 added 1441 removed),+10.6,0.0,+13.5,,0,17155.1,118450,,eco1.rst
e1t2,caad228,scilly_icic_eco1,sign-off --only frozen slack electrical clocks on eco1d: frozen lists only removed cells and added sinks; slack and electrical PASS; clocks stopped,,,,,,,,,eco1.rst
eco1-bench,caad228,scilly_icic_eco1,sign-off --only lock design bench on the patched copy: PASS (11 runs),,,,,,,,,eco1.rst
strong-r11,caad228,scilly_icic_eco1,patched bench on release 1.1 RTL: strong FAIL (1836 of 1872 beats wrong) as intended,,,,,,,,,eco1.rst
eco1-mutants,caad228,scilly_icic_eco1,sign-off --only mutants coverage on the patched copy: 27/30 and 20/20; lines 98.5% branches 96.5%,,,,,,,,,eco1.rst
e1early,defc613,scilly_icic_eco1,sign-off --early on the resynthesized netlist: SIGNOFF PARTIAL (4 passed),,,,,,,,,eco1.rst
ci16,defc613,scilly_icic,detailed placement (CI; 23 of 23 steps in 19.9 min with the ECO's steps),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,eco1.rst
sig10,defc613,scilly_icic,whole sign-off (make signoff SIGNOFF_ARGS=--record from a clean checkout): SIGNOFF PASS,+26.9,0.0,+5.7,,0 (103 of 513 windows),17060.0,117286,60.4,release3.rst
sig10,defc613,scilly_icic_eco1,whole sign-off in the same make signoff: SIGNOFF FAIL (equiv undecided on 147 untouched multiplier registers; rebuilt and own checks stopped by a nested make),+26.8,0.0,+5.0,,0 (103 of 513 windows),17155.1,118450,60.6,release3.rst
e1equiv,0ed302f,scilly_icic_eco1,sign-off --only equiv size against the ECO netlist (release 1.1 netlist with the cones): PASS in 63 s,,,,,,,,,release3.rst
own3-eco1,73ab492,scilly_icic_eco1,own checks of the ECO level on the sig10 build: all pass (layout; scan 16/16; sources; abstract; clock transition; timing model; census; reset),,,,,,,,,release3.rst
ci17-stopped,73ab492,scilly_icic,CI stopped by hand after its first step to free memory for the two release runs,,,,,,,,,release3.rst
release3-top,73ab492,scilly_icic,whole sign-off with the release bars (signoff run --release on the sig10 build): SIGNOFF PASS,+26.9,0.0,+5.7,,0 (103 of 513 windows),17060.0,117286,60.4,release3.rst
release3-eco1,73ab492,scilly_icic_eco1,whole sign-off with the release bars (signoff run --release on the sig10 build): SIGNOFF PASS,+26.8,0.0,+5.0,,0 (103 of 513 windows),17155.1,118450,60.6,release3.rst
ci18,eb82efc,scilly_icic,detailed placement (CI; 23 of 23 steps in 17.6 min),-115.9,-21878.6,12.0,,not routed,15953.3,107868,57.7,release3.rst
sig11-eco1,eb82efc,scilly_icic_eco1,make signoff-eco1 as one target on the sig10 build: SIGNOFF PASS (31 checks) and every own check,+26.8,0.0,+5.0,,0 (103 of 513 windows),17155.1,118450,60.6,release3.rst
rel-rebuild1,65b4b43,scilly_icic_eco1,make eco1 check-released on the existing top-level build: ECO 1's steps redone by content stamps; final DEF and GDS of releases 1.1 and 1.2 equal their released hashes,,,,,,,,,q2.rst
q2place1,6303a32+,scilly_icic_q2,detailed placement of the first whole derivative (working tree before the Booth fix; 6 threads),-194.0,-124156.9,11.7,,not routed,23668.0,159403,58.5,q2.rst
q2synth1,19d828f,scilly_icic_q2,synthesis: 152093 cells (22452 registers),,,,,,,,,q2.rst
q2flow1,e5e5296,scilly_icic_q2,final (trial to GDS at 4 threads before the freeze),+11.7,0.0,+10.5,,not judged,26606.4,181710,60.8,q2.rst
q2try1,e5e5296,scilly_icic_q2,signoff --only slack electrical clocks sdc constrained on q2flow1: hold at FF -1.9 ps on scan_in[1],,,-1.9,,,,,,q2.rst
q2synth2,8758cab,scilly_icic_q2,synthesis at the RTL freeze: 162194 cells (26722 registers),,,,,,,,,q2.rst
q2place2,8758cab,scilly_icic_q2,detailed placement at the freeze (8 threads),-73.2,-3910.5,12.0,,not routed,26290.6,175007,58.8,q2.rst
q2flow2,8758cab,scilly_icic_q2,final with the frozen outline,+10.9,0.0,+23.9,,not judged,28236.4,197918,61.8,q2.rst
own1-q2,8758cab,scilly_icic_q2,the project's own checks on q2flow2: all pass after the derivative's explained timing-model bounds,,,,,,,,,q2.rst
q2sig1,88cfb4c,scilly_icic_q2,whole sign-off: SIGNOFF FAIL (26 passed; rtl ir record failed),+14.3,0.0,+5.4,,0 (137 of 682 windows),28236.4,197918,62.2,q2.rst
ci19,1ecd57c,scilly_icic_q2,CI on a clean clone with an empty HOME: 30 of 30 steps in 17.9 min (three levels side by side),,,,,,,,,q2.rst
q2ir2,1ecd57c,scilly_icic_q2,signoff --only power ir with the corrected feed points: PASS (VDD 1.23% and VSS 1.81%),,,,,,,,,q2.rst
q2rtl2,927fe77,scilly_icic_q2,signoff --only rtl on the placed layout of a working copy equal to 927fe77 but for alignment: PASS (7 of 7 items),,,,,,,,,q2.rst
q2place3,927fe77,scilly_icic_q2,detailed placement after the RTL change for the comparison (4 threads),-85.5,-6775.9,11.6,,not routed,26258.1,174743,58.7,q2.rst
q2place4,927fe77,scilly_icic_q2,detailed placement of a working copy with the mantissa products split in four (not kept),-86.2,-14205.7,12.4,,not routed,,,,q2.rst
msig1,1518caf,scilly_icic and scilly_icic_eco1,make signoff --record on a clean clone: SIGNOFF PASS at both released levels and the released hashes matched; its derivative part was stopped,+26.9,0.0,+5.7,,0 (103 of 513 windows),17060.0,117286,60.0,q2.rst
q2sig2,13600ac,scilly_icic_q2,make signoff-q2 --record on a clean clone: SIGNOFF PASS (28 checks) and every own check,+39.8,0.0,+4.0,,0 (137 of 682 windows),28146.1,196144,62.0,q2.rst
ci20,13600ac,scilly_icic_q2,CI on a clean clone with an empty HOME: 30 of 30 steps in 16.2 min,,,,,,,,,q2.rst
ci21,35e2a47,scilly_icic_q2,CI on a clean clone with an empty HOME: 30 of 30 steps in 18.4 min,,,,,,,,,q2.rst
q2det1,ca529bd,scilly_icic_q2,make q2-final and q2-handoff from an empty build folder: final DEF and GDS and nine hand-off files equal to those of q2sig2 byte for byte,,,,,,,,,release4.rst
q2views1,ca529bd,scilly_icic_q2,make views-q2 on the build of q2sig2: the derivative's LEF and Liberty models and constraints committed in views/scilly_icic_q2,,,,,,,,,release4.rst
q2l3bench1,84ad756,scilly_icic_q2,signoff --only lock design bench with the case far_fade: 16 of 16 bench items and all 12 runs pass in 10.3 s of simulation,,,,,,,,,q2.rst
q2mut107s1,84ad756,scilly_icic_q2,bench on a copy with Re L3 wrapping in lane 1: deep_fade fails in far_fade at beat 281,,,,,,,,,q2.rst
q2mut107s0,84ad756,scilly_icic_q2,bench on a copy with Re L3 wrapping in lane 0: deep_fade fails in far_fade at beat 56,,,,,,,,,q2.rst
q2mut107n1,84ad756,scilly_icic_q2,bench on a copy with sign-off's mutant 107 in lane 1: all 12 runs pass,,,,,,,,,q2.rst
q2l3mut1,84ad756,scilly_icic_q2,signoff --only mutants with far_fade: 27 of 30 and 19 of 20 in control logic; survivors 1 8 11 107,,,,,,,,,q2.rst
e2reach2,409ead9,scilly_icic_q2,model/rho_search.py at 4 workers: 52232 symbols in 14 min; smallest p 4 units and no rho_e limit hit at Q = 1 and Q = 2,,,,,,,,,q2.rst
rowprove5,451906b,scilly_icic_q2,make prove-row-spacing: factor engine stages never hold two rows less than 7 apart; proved by abc pdr in 38 s,,,,,,,,,q2.rst
rowprove-bad3,451906b,scilly_icic_q2,row-spacing proof on a copy with a six-cycle slot ring: fails at step 22 as it must,,,,,,,,,q2.rst
ci22,fa866fe,scilly_icic_q2,CI on a clean clone with an empty HOME beside the release run: 31 of 31 steps in 18.6 min with the row-spacing proof,,,,,,,,,release4.rst
release4,52fc6f8,scilly_icic scilly_icic_eco1 and scilly_icic_q2,make signoff --release on a clean clone: SIGNOFF PASS at all three levels (30/31/30 checks) with every own check and the six released hashes matched; 3 h 35 min,+39.8,0.0,+4.0,,0 (137 of 682 windows),28146.1,196144,62.0,release4.rst
ci24,116f2f1,scilly_icic_q2,CI on a clean clone with an empty HOME after the release: 31 of 31 steps in 17.6 min,,,,,,,,,release4.rst
release4-top,52fc6f8,scilly_icic,part of release4: SIGNOFF PASS with the release bars (30 checks) and every own check; final DEF and GDS equal to release 1.1's,+26.9,0.0,+5.7,,0 (103 of 513 windows),17060.0,117286,60.4,release4.rst
release4-eco1,52fc6f8,scilly_icic_eco1,part of release4: SIGNOFF PASS with the release bars (31 checks) and every own check; final DEF and GDS equal to release 1.2's,+26.8,0.0,+5.0,,0 (103 of 513 windows),17155.1,118450,60.6,release4.rst
release4-q2,52fc6f8,scilly_icic_q2,part of release4: SIGNOFF PASS with the release bars (30 checks) and every own check; final DEF and GDS equal to q2sig2's,+39.8,0.0,+4.0,,0 (137 of 682 windows),28146.1,196144,62.0,release4.rst
e2fault1,539c97d,scilly_icic_eco1 and scilly_icic_q2,ECO 2 bench checks on release 1.2's RTL and on the derivative without the patch: the status sweep and the configuration step fail (symbol lost for k 0 to 2 and 0 to 1),,,,,,,,,eco2.rst
e2eco1,539c97d,scilly_icic_eco2,first mend on release 1.2's final database with the ECO scripts not yet committed: 16 changed and 5 added registers; hold repair at a 3 ps margin inserted 1214 buffers for one end at -5.8 ps,+7.2,0.0,+24.3,,,,,,eco2.rst
e2eco2,539c97d,scilly_icic_eco2,the same at a 0 ps hold margin (not committed): 774 buffers,+7.2,0.0,+24.3,,,,,,eco2.rst
e2eco3,8056f44,scilly_icic_eco2,hold repair of missed ends only: 1 buffer and 4 nets changed,+10.6,0.0,+13.4,,,,,,eco2.rst
e2quick1,8056f44,scilly_icic_eco2,signoff --only slack electrical clocks crossings frozen structure on e2eco3: all passed (goals not judged by --only),+26.9,0.0,+5.7,,,,,,eco2.rst
q2e2a,539c97d,scilly_icic_q2,derivative flow from synthesis with the first mend,+15.9,0.0,+24.5,,,,,,eco2.rst
e2review1,539c97d,scilly_icic_eco2,review of the plan of ECO 2: rows C1 to C9 (two faults of the first mend),,,,,,,,,eco2.rst
e2eco4,4453621,scilly_icic_eco2,reworked RTL on release 1.2's final database: 29 changed and 5 added registers; 118 cone cells; 79 swept; 1 hold buffer,+10.6,0.0,+13.4,,,17161.7,118524,60.6,eco2.rst
q2e2b,4453621,scilly_icic_q2,derivative flow from synthesis with the reworked mend,+21.7,0.0,+16.6,,,28333.2,198464,61.9,eco2.rst
e2quick2,4453621,scilly_icic_eco2 and scilly_icic_q2,signoff --only on e2eco4 and q2e2b: all passed but the derivative's crossings (6 of 7) before its two synchronizers were listed,,,,,,,,,eco2.rst
e2bench2,c90e3fb,scilly_icic_eco2 and scilly_icic_q2,bench with the hresetn sweeps in hclk_reset: 16 of 16 items at both levels; 14.7 s and 14.3 s of simulation,,,,,,,,,eco2.rst
e2mut1,7dd0372,scilly_icic_eco2,hand mutants H1 to H7 of the changed crossing logic: H2 H3 H6 H7 caught; H1 H4 H5 pass the bench,,,,,,,,,eco2.rst
ci25,24ebbe9,scilly_icic_eco2 and scilly_icic_q2,CI on a clean clone with an empty HOME: 32 of 32 steps in 19.1 min,,,,,,,,,eco2.rst
msig2-eco2,24ebbe9,scilly_icic_eco2,part of msig2 (make signoff --record on a clean clone): SIGNOFF PASS (29 checks; lock not applicable where the clone lay) and every own check,+26.9,0.0,+5.5,,0 (103 of 513 windows),17161.7,118524,60.6,eco2.rst
msig2-lock,24ebbe9,scilly_icic_eco2 and scilly_icic_q2,signoff lock and --only lock from a clone in the project's usual place: LOCK PASS and lock 3 of 3 at both levels,,,,,,,,,eco2.rst
rebuild-eco,761839c,scilly_icic_eco1 and scilly_icic_eco2,the ECO steps rebuilt with the shared canned recipes: release 1.2 and ECO 2 final DEF and GDS equal to their hashes,,,,,,,,,eco2.rst
ci26,85b26db,scilly_icic_eco2 and scilly_icic_q2,CI on a clean clone in the project's usual place with an empty HOME: 31 of 31 steps in 18.6 min with the lock compared,,,,,,,,,eco2.rst
msig2,24ebbe9,scilly_icic_eco2 and scilly_icic_q2,make signoff --record on a clean clone: released hashes of 1.1 and 1.2 matched; SIGNOFF PASS at both delivered levels (29 and 28 checks) with every own check; 8972 s,,,,,,,,,eco2.rst
msig2-q2,24ebbe9,scilly_icic_q2,part of msig2: SIGNOFF PASS (28 checks; lock not applicable where the clone lay) and every own check,+30.2,0.0,+4.1,,0 (137 of 682 windows),28333.2,198464,62.3,eco2.rst
q2quick1,539c97d,scilly_icic_q2,signoff --only slack electrical clocks on q2e2a: slack and electrical passed; stopped in clocks when q2e2b replaced the layout,,,,,,,,,eco2.rst
ci27,563754c,scilly_icic_eco2 and scilly_icic_q2,CI on a clean clone in the project's usual place with an empty HOME after the last records: 31 of 31 steps in 19.2 min with the lock compared,,,,,,,,,eco2.rst
