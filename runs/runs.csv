run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow (tracks),DRC,cells,area (um2),overflow by layer (M2/M4/M6/other),worst place (um),wire length (um)
depth-32,f23b388,synthesis,-0.225,-,-,-,-,"46,858",-,-,-,-
depth-35,f23b388,synthesis,-0.295,-,-,-,-,"49,806",-,-,-,-
depth-36,f23b388,synthesis,-0.228,-,-,-,-,"50,843",-,-,-,-
depth-40,f23b388,synthesis,-0.305,-,-,-,-,"55,651",-,-,-,-
trial-320x150,61dc7e5,global route,-0.004 (placed) / -0.075 (routed estimate),-0.008 (placed),-,"2,954",-,"56,612",-,-,-,-
outline-330x157,893166e,global route,-0.058 (placed) / -0.146 (routed estimate),-0.058 (placed),-,"1,162",-,"56,295","26,792",-,-,-
fill-set-register,ea388da,placement,+0.049,0,-,-,-,"56,460",-,-,-,-
first-signoff,86e9762,sign-off (stopped after lvs),+0.123,0,-0.003,-,5,"76,994",-,-,-,-
second-signoff,826e529,sign-off,+0.168,0,+0.010,"2,380",0,"73,214","28,485",-,-,-
make-signoff-clean,2047307,sign-off (SIGNOFF OPEN),+0.079,0,+0.010,-,0,"73,214",-,-,-,-
rebuild-first-grid,5121f41,sign-off (power ir timing only),+0.079,0,+0.010,"2,532",-,"73,233",-,-,-,-
congestion-new-grid,5121f41+grid,global route (trial),+0.064 (estimate),0,-,"1,332",-,-,-,-,-,-
congestion-channel-blockages,5121f41+grid,global route (trial),-0.025 (estimate),-0.040,-,"2,120",-,-,-,-,-,-
congestion-egress-fence,5121f41+grid,global route (trial),-0.086 (estimate),-1.457,-,"1,798",-,-,-,-,-,-
congestion-egress-fence-full,5121f41+grid,global route (trial),-0.093 (estimate),-1.833,-,"3,711",-,-,-,-,-,-
congestion-egress-fence-all,5121f41+grid,global route (trial),-0.095 (estimate),-0.686,-,"2,523",-,-,-,-,-,-
congestion-banks-flipped,5121f41+grid,global route (trial),-0.029 (estimate),-0.029,-,"1,409",-,-,-,-,-,-
grid-sram-m5,bec4120+grid,sign-off (power ir timing only),+0.068,0,+0.009,"2,535",-,"62,825",-,-,-,-
grid-sram-m7,bec4120+grid,sign-off (power ir only),-,-,-,"2,380",-,-,-,-,-,-
release-record,defa89c,sign-off (SIGNOFF OPEN),+0.066,0,+0.010,"2,508",0,"62,348","10,519",-,-,-
m6-narrow,c252c1f+m6,sign-off (power ir timing only),+0.054,0,+0.010,"1,460",0,-,-,-,-,-
m6-narrow-regfile-m6,c252c1f+m6,sign-off (power ir timing only; VSS drop 2.03% fails),+0.053,0,+0.010,"1,201",0,-,-,-,-,-
m6-narrow-regfile-m7,c252c1f+m6,sign-off (power ir only),-,-,-,"1,430",0,-,-,-,-,-
release-record-2,57e1962,sign-off (SIGNOFF OPEN),+0.056,0,+0.010,"1,430",0,"63,494","10,601",-,-,-
release-confirm,8791756 (v1.0),sign-off (SIGNOFF OPEN; record within 2%),+0.056,0,+0.010,"1,430",0,"63,494","10,601",-,-,-
fp-1.0-arrangement,c3755c5+floorplan,global route (trial),+0.071 (estimate),-,-,494,-,-,-,29/26/435/4,"160, 0","944,533"
fp-bit-slice,c3755c5+floorplan,global route (trial),-0.074 (estimate),-,-,468,-,-,-,59/107/295/7,"120, 140","909,197"
fp-bit-slice-after-tree,c3755c5+floorplan,global route after the tree,-,-,-,"2,042",-,-,-,"-/-/1,379/-","120, 100",-
fp-all-east,c3755c5+floorplan,global route (trial),-0.009 (estimate),-,-,249,-,-,-,24/70/132/23,"120, 100","907,581"
fp-all-east-after-tree,c3755c5+floorplan,global route after the tree,-,-,-,"1,586",-,-,-,-/-/968/-,"120, 100",-
fp-all-east-kept,724ab31,global route (trial),+0.010 (estimate),-,-,3,-,-,-,0/0/3/0,"220, 0","891,792"
fp-all-east-kept-after-tree,724ab31,global route after the tree,-,-,-,45,-,-,-,-,-,-
tree-1.1,632511e,detailed route,+0.076 (estimate),-,+0.011 (estimate),23,0,-,-,3/14/4/2,"200, 100 and 120, 100",-
tree-1.1-signoff,632511e,"sign-off (SIGNOFF FAIL: electrical, port buffer of rst_n; record, setup and wire length moved from 1.0's record)",+0.088,0,+0.010,23,0,"61,744","10,458",3/14/4/2,"200, 100 and 120, 100","788,927"
release-candidate-1,5a2e4ee,sign-off (SIGNOFF OPEN; VDD drop 1.26% above 1.0),+0.058,0,+0.011,-,0,"62,475","10,482",-,-,"787,382"
release-candidate-2,1ac1297,"sign-off (SIGNOFF OPEN; 2,803 hold buffers)",+0.060,0,+0.010,18,0,"62,271","10,478",5/9/2/2,"180, 100 and 140, 100","787,706"
v1.0-power-ir,8791756 (v1.0),"sign-off (power ir only; VDD 1.18%, VSS 1.78%)",-,-,-,-,-,-,-,-,-,-
trial-1.1,669885f,global route (trial),+0.009 (estimate),-,-,12,-,-,-,1/1/7/3,"220, 0 and 160, 0","891,206"
release-1.1,669885f,sign-off (SIGNOFF OPEN),+0.049,0,+0.010,20,0,"61,664","10,442",2/13/3/2,"120, 100","782,372"
release-1.1-confirm,2230a11,sign-off (SIGNOFF OPEN; record within tolerance),+0.049,0,+0.010,20,0,"61,664","10,442",2/13/3/2,"120, 100","782,372"
gpl-target-0.9,2230a11+settings,detailed route,+0.068 (estimate),-,+0.011 (estimate),7 trial / 26 after the tree,0,-,-,0/1/4/2 trial; 2/19/4/1 after,"200, 0 and 120, 100","894,803 (trial)"
gpl-target-0.8,2230a11+settings,detailed route,+0.059 (estimate),-,+0.011 (estimate),3 trial / 13 after the tree,0,-,-,1/0/2/0 trial; 2/3/7/1 after,"140, 0 and 180, 0","890,564 (trial)"
density-0.55,2230a11+settings,detailed route,+0.072 (estimate),-,+0.010 (estimate),7 trial / 63 after the tree,0,-,-,0/0/6/1 trial; 9/18/29/7 after,"140, 40 and 100, 40","898,530 (trial)"
slack-1.1-at-909ps,669885f layout + 51e019a constraints,sign-off slack at 909 ps (FAIL),-0.042,-0.825,+0.010,-,-,"61,664",-,-,-,-
grade-909-first,dbd0da6 working tree,sign-off slack clocks electrical at 909 ps (PASS),+0.032,0,+0.010,6 trial / 13 after the tree,0,"61,590","10,442",0/0/5/1 trial; 2/7/3/1 after,-,"772,462"
release-1.2-first,51e019a,sign-off at 1.0 GHz (SIGNOFF OPEN),+0.123,0,+0.010,13,0,"61,590","10,442",2/7/3/1,-,"772,462"
release-1.2-first-1.1GHz,51e019a,sign-off at 909 ps (SIGNOFF FAIL: power and ir because the workload ran its clock at 1 ns; record),+0.032,0,+0.010,13,0,"61,590","10,442",2/7/3/1,-,"772,462"
release-1.2,5f2e1b7,sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 27 pass),+0.123,0,+0.010,13,0,"61,590","10,442",2/7/3/1,-,"772,462"
release-1.2-1.1GHz,5f2e1b7,sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 27 pass),+0.032,0,+0.010,13,0,"61,590","10,442",2/7/3/1,-,"772,462"
queue-channel-soft-blockage,a07f8fe+settings,detailed route; sign-off slack electrical power ir at 909 ps (PASS),+0.040,0,+0.010,19 after the tree,0,-,-,3/11/2/3 after,-,-
release-1.2-confirm,a07f8fe,sign-off at 1.0 GHz (SIGNOFF OPEN; record within tolerance; 28 pass),+0.123,0,+0.010,13,0,"61,590","10,442",2/7/3/1,-,"772,462"
release-1.3-first,0626cd0,sign-off at 1.0 GHz with --record (stopped after electrical failed: scan enable SE slew 0.413 ns),+0.126,0,-,20 after the tree,0,-,-,-,-,-
release-1.3,a2b7de5,sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 27 pass),+0.126,0,+0.009,20 after the tree,0,"62,628 (1,200 spares)","10,565",1/10/9/0 after,-,"788,133"
release-1.3-1.1GHz,a2b7de5,sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 27 pass),+0.035,0,+0.009,20 after the tree,0,"62,628 (1,200 spares)","10,565",1/10/9/0 after,-,"788,133"
eco-trial-E5,cff5a5b,metal-only ECO on release 1.3's base; sign-off frozen equiv slack electrical (PASS),+0.068,0,+0.009,-,0,"62,628 (35 spares used)",-,-,-,-
release-1.4,08e5f8b,metal-only ECO of release 1.3; sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass),+0.068,0,+0.009,as 1.3,0,"62,628 (35 spares used)","10,565",-,-,"789,116"
release-1.4-1.1GHz,08e5f8b,metal-only ECO of release 1.3; sign-off at 909 ps in the same build (SIGNOFF FAIL: slack on 33 patched endpoints and record; 28 pass),-0.023,-0.370,+0.009,as 1.3,0,"62,628 (35 spares used)","10,565",-,-,"789,116"
release-1.3-confirm,9d0712b,sign-off at 1.0 GHz (SIGNOFF OPEN; record within tolerance; 28 pass),+0.126,0,+0.009,20 after the tree,0,"62,628 (1,200 spares)","10,565",1/10/9/0 after,-,"788,133"
release-1.5-A1.5,34e696c (uncommitted then),full-layer revision with gated macro clocks; whole sign-off at 1.0 GHz (SIGNOFF FAIL: frozen with 1103 pins moved; record; 28 pass),+0.107,0,+0.010,-,0,"64,027",-,-,-,"793,042"
release-1.5-Q1.5,cb986b0,pins from release 1.4's table; clean-clone release run stopped in the flow (first placement skipped: 441 spares in 27 clusters),-,-,-,-,-,-,-,-,-,-
release-1.5,550b949,full-layer revision; sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 93.4 mW),+0.121,0,+0.011,26 trial / 64 after the tree,0,"64,391 (1,179 spares)","10,652",11/24/21/8 after,-,"773,229"
release-1.5-1.1GHz,550b949,full-layer revision; sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 29 pass; 98.0 mW),+0.030,0,+0.011,26 trial / 64 after the tree,0,"64,391 (1,179 spares)","10,652",11/24/21/8 after,-,"773,229"
release-1.5-confirm,5769416,sign-off at 1.0 GHz (SIGNOFF OPEN; record within tolerance; 30 pass),+0.121,0,+0.011,26 trial / 64 after the tree,0,"64,391 (1,179 spares)","10,652",11/24/21/8 after,-,"773,229"
W1.6 (extraction rules; gate counted; ICGx5),1322b22+flow,final (working tree),-,-,-,- trial / 54 after the tree,-,-,-,-,-,-
W7.6 (ring 5 um; six feeds a net),1322b22+flow,final (working tree),-,-,-,2 trial / 20 after the tree,-,-,-,-,-,-
release-1.6,b7e5fe6,full-layer revision; sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 93.57 mW),+0.130,0,+0.009,2 trial / 9 after the tree,0,"63,292 (1,179 spares)","10,569",1/3/5/0 after,"180, 80","769,080"
release-1.6-1.1GHz,b7e5fe6,full-layer revision; sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 29 pass; 98.13 mW),+0.039,0,+0.009,2 trial / 9 after the tree,0,"63,292 (1,179 spares)","10,569",1/3/5/0 after,"180, 80","769,080"
release-1.6-confirm,6ef1798,sign-off at 1.0 GHz (SIGNOFF OPEN; record within tolerance; 30 pass),+0.130,0,+0.009,2 trial / 9 after the tree,0,"63,292 (1,179 spares)","10,569",1/3/5/0 after,"180, 80","769,080"
H0 (release 1.6 sources at 4 threads),35f20f6,final; the routed DEF of R1.6,+0.130,0,+0.009,2 trial / 9 after the tree,0,"63,292 (1,179 spares)","10,569",1/3/5/0 after,"180, 80","769,079"
H1 (missed ends alone at the global route),35f20f6+flow,final (working tree),-,-,-,2 trial / 9 after the tree,0,"62,944 (1,179 spares)","10,532",1/3/5/0 after,"180, 80","768,848"
H2 (missed ends alone at both route passes),35f20f6+flow,final (working tree); sign-off timing at 1.0 GHz (8 pass),+0.140,0,+0.002,2 trial / 9 after the tree,0,"62,354 (1,179 spares)","10,498",1/3/5/0 after,"180, 80","768,357"
H3 (as H2; 10 ps margin after detailed route),51e5939,final; sign-off timing at 1.0 GHz (8 pass),+0.140,0,+0.006,2 trial / 9 after the tree,0,"62,417 (1,179 spares)","10,502",1/3/5/0 after,"180, 80","768,416"
T9.7 (marker drop registered),f9dbaeb+flow,final (working tree); sign-off slack at 909 ps (2 pass),+0.034 at 909 ps,0,+0.007,8 trial / 37 after the tree,0,"63,559 (1,179 spares)","10,618",1/4/32/0 after,"200, 0","775,947"
T10.7 (passage limit 70%),97ddad2 with PASSAGE_DENSITY=70,final (working tree),-,-,-,6 trial / 33 after the tree,0,-,-,-,-,-
release-1.7,b2575f2,full-layer revision; sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 93.44 mW),+0.125,0,+0.007,8 trial / 37 after the tree,0,"63,559 (1,179 spares)","10,618",1/4/32/0 after,"200, 0","775,947"
release-1.7-1.1GHz,b2575f2,full-layer revision; sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 29 pass; 97.99 mW),+0.034,0,+0.007,8 trial / 37 after the tree,0,"63,559 (1,179 spares)","10,618",1/4/32/0 after,"200, 0","775,947"
P3.8 (write data against the bank pins; tree hold of missed ends; power recovery),af58ae0+flow,final (working tree); sign-off slack/electrical/power/ir at 1.0 GHz (IR drop over 1.7's by 0.8 point),+0.120,0,+0.004,2 trial / 17 after the tree,0,-,"10,607",-,-,-
P5.8 (P3.8 with the blockage beside the sensor window),8636bae,final; sign-off slack/electrical/power/ir at 1.0 GHz (4 pass; 93.41 mW),+0.119,0,+0.005,0 trial / 45 after the tree,0,-,"10,589",-,-,-
B7.8 (SRAM trim ahead of the gates' buffer; leaves of 40; taps along their feeds),0b32c39,final; sign-off slack/electrical/power/ir/clocks at 1.0 GHz (93.65 mW),+0.140,0,+0.004,-,0,-,"10,648",-,-,-
I2.8 (release 1.8 RTL with both lines of flow fixes),985a46c+0b32c39,final; sign-off slack/electrical/power/ir at 1.0 GHz (electrical FAIL: port_buffers map_req_ready),-,-,-,1 trial / 20 after the tree,0,-,-,-,-,-
I3.8 (I2.8 with the port buffers; 8 threads),09ddb40+0b32c39,final; sign-off slack/electrical/power/ir at 1.0 GHz (4 pass; 93.22 mW),+0.117,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
release-1.8,b429c4c,full-layer revision; sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 93.22 mW),+0.117,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
release-1.8-1.1GHz,b429c4c,full-layer revision; sign-off at 909 ps in the same build (SIGNOFF FAIL: record alone; 29 pass; 97.75 mW),+0.026,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
release-1.8-confirm,fdc1e97,sign-off at 1.0 GHz (SIGNOFF OPEN; record within tolerance; 30 pass),+0.117,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
w256-W1,c257c4d,derivative trial global route (macros upside down as the base's),-0.0073 (909 ps),-,-,14 trial,-,-,-,0/2/12/0,"160, 0","873,894"
w256-W2,c257c4d,derivative trial global route (STAGING_FLIP=0: macros upright),+0.0188 (909 ps),-,-,6 trial,-,-,-,0/0/5/1,"160, 40","883,878"
w256-W3,c257c4d,derivative trial global route (W1 with STAGING_LIFT=2),-0.0032 (909 ps),-,-,5 trial,-,-,-,1/0/3/1,"160, 80","869,319"
w256-W4,c257c4d,derivative trial global route (upright with STAGING_LIFT=2),+0.0190 (909 ps),-,-,5 trial,-,-,-,0/0/5/0,"160, 60","893,097"
w256-W5,3d48bd2,derivative trial global route (upright; pin edges on gcell boundaries),+0.0218 (909 ps),-,-,5 trial,-,-,-,1/0/3/1,"160, 60","891,910"
w256-W6,3d48bd2,derivative routed; sign-off slack/electrical/power/ir/clocks (drop 1.29%/1.31%),+0.118,0,+0.007,5 trial / 14 after the tree,0,"63,732","10,621",0/2/7/5 after,"140, 60","940,805"
w256-W7,3b28546,derivative routed with the window clearance; whole sign-off before the faults landed (frozen error; drop 0.82%/0.77%; 13 of 16 SRAM clocks),+0.110,0,+0.006,23 trial / 28 after the tree,0,"63,697","10,602",1/2/16/9 after,"160, 60","948,834"
w256-W8,9c00dd1,derivative routed; trim to half a step (14 of 16 SRAM clocks),+0.111,0,+0.005,23 trial,0,-,-,-,-,-
w256-W9,a4c7ddf with the second stage at bank 2,derivative routed; fine SRAM clock trim (16 of 16),+0.110,0,+0.007,23 trial / 28 after the tree,0,"63,780","10,607",0/1/20/2 trial,"160, 40","898,198 trial"
w256-W10,a4c7ddf,derivative routed; second stage in bank 1's channel (last trial build; 87.45 mW; drop 0.83%/0.85%),+0.114,0,+0.007,2 trial / 8 after the tree,0,"63,907","10,621",0/1/7/0 after,"40, 40","938,377"
release-1.9-W256,a4c7ddf,derivative W256 sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 87.45 mW; W10's routed DEF),+0.114,0,+0.007,2 trial / 8 after the tree,0,"63,907 (1,179 spares)","10,621",0/1/7/0 after,"40, 40","788,836"
release-1.9-base,a4c7ddf,base sign-off at 1.0 GHz in the same clone (SIGNOFF OPEN; record within tolerance; 30 pass; release 1.8's routed DEF),+0.117,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
release-1.9-base-confirm,105fd93,base sign-off at 1.0 GHz from a clean clone of the release commit (SIGNOFF OPEN; record 24 of 24; 30 pass; release 1.8's routed DEF),+0.117,0,+0.005,0 trial / 24 after the tree,0,"63,918 (1,179 spares)","10,627",1/0/22/1 after,"140, 40","781,636"
release-1.9-W256-confirm,105fd93,derivative W256 sign-off at 1.0 GHz in the same clone (SIGNOFF OPEN; record 24 of 24; 30 pass; R1.9W's routed DEF),+0.114,0,+0.007,2 trial / 8 after the tree,0,"63,907 (1,179 spares)","10,621",0/1/7/0 after,"40, 40","788,836"
release-1.10-base,7a52196,base sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 93.20 mW),+0.121,0,+0.006,2 trial / 35 after the tree,0,"63,034 (1,179 spares)","10,596",-,-,"789,662"
release-1.10-W256,7a52196,derivative W256 sign-off at 1.0 GHz with --record (SIGNOFF OPEN; 29 pass; 87.15 mW),+0.114,0,+0.006,0 trial / 29 after the tree,0,"63,016 (1,179 spares)","10,604",-,-,"788,014"
release-1.10-base-1.1GHz,7a52196,base sign-off at 909 ps on R1.10's layout (SIGNOFF FAIL on the record check alone; 29 pass; 97.73 mW),+0.030,0,+0.006,2 trial / 35 after the tree,0,"63,034 (1,179 spares)","10,596",-,-,"789,662"
release-1.10-base-confirm,7f99add,base sign-off at 1.0 GHz from a clean clone of the release commit (SIGNOFF OPEN; record 24 of 24; 30 pass; R1.10's routed DEF),+0.121,0,+0.006,2 trial / 35 after the tree,0,"63,034 (1,179 spares)","10,596",-,-,"789,662"
release-1.10-W256-confirm,7f99add,derivative W256 sign-off at 1.0 GHz in the same clone (SIGNOFF OPEN; record 24 of 24; 30 pass; R1.10W's routed DEF),+0.114,0,+0.006,0 trial / 29 after the tree,0,"63,016 (1,179 spares)","10,604",-,-,"788,014"
