run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,utilization_pct,note
001_bringup,stand-in,place,,,,,,,,flow scripts brought up on a throwaway netlist with the real ports and macros
002_synthesis,cae0a13,synth,,,,,,18670,,140712 cells; 295 clock gates after moving clockgate behind techmap
003_placement,cae0a13,place,-322.9,-371282,-15.1,4,,21310,54.9,placement estimate; -566.2 ps after global routing
004_floorplan_bad,cae0a13,place,,,,,,,,check_floorplan fails on three planted faults
005_placement,2cd4e4f,place,-165.4,-182609,,,,20197,53.6,decoder meets timing at placement; front end misses
006_cts,2cd4e4f,cts (repair stopped),-212.5,-513552,,,,,,SRAM clocks on register leaves; setup repair stopped after 45 min
007_placement,9f21715,place,10.8,0,,,,,clean CI clone; first placement with the reworked front end, no failing setup endpoint
008_global_routing,8a3d20b,place and global route,10.8,0,-14.8,4,,20629,54.1,placed timing as run 007; -414.0 ps with global-routing parasitics
009_cts,8a3d20b,cts (repair stopped),-67.3,-36748,,,,,,setup repair from -401.5 ps stopped after 2090 iterations; hold not repaired
010_cts,3583789,cts (hold repair stopped),0.02,,-90.7,,,,,clock gates split into copies of at most 32 registers; setup closed in 533 s; hold held up by macros clocked 50 to 90 ps late
011_cts_first,c4f14ec,cts,-0.14,,-124.8,,,,,hold repair gave up (RSZ-0064); scan hops between leaves and late macro clocks
011_global_routing,c4f14ec,global route (first tree),,,,0,,,24.76,scan_en buffered first (2142 buffers); routing usage in the utilization column; stopped during repair
011_cts_second,c4f14ec,cts,-1.68,,1.06,,,,,chains reordered by clock leaf and macro clock buffers; 5949 hold buffers
011_route_second,c4f14ec,global route (second tree; stopped),,,,,,,,scan_en repair_design did not finish its first 1000 nets in 24 min; stopped before global routing
011_cts_third,c4f14ec,cts,-9.33,,1.06,,,,,scan_en tree ahead of the clock tree (2126 buffers); 8058 hold buffers; flow at fbf4143
012_route_first,c4f14ec,detailed route (stopped),,,,,,,,DRT-0255 on posterior bank 2 pins; every macro pin half an M4 track off; stacked macros overlapped by 30 nm
012_route_second,c4f14ec,detailed route (stopped),,,,0,,,27.13,macros moved onto M4 tracks; global routing usage in the utilization column; first DRT pass 60% after 59 min at 40 GB; stopped
013_cts,c4f14ec,cts,-54.03,,1.95,,,,,flow at 60d20ae: soft blockages over pin channels and density 0.50; 5225 hold buffers; densest bin 69% after the tree (81% in run 011)
013_global_routing,c4f14ec,global route,,,,0,,,25.90,usage in the utilization column; 1826435 um of wire; 683 s at 14 threads
013_route,c4f14ec,detailed route (stopped),,,,,,,,first pass 60% after 45 min at 14 threads and 41 GB with 28219 violations; no faster than run 012; stopped to end the session
014_route_first,c4f14ec,detailed route (stopped),,,,,64030,,,run 013 global route; iteration limit 20; first pass 96 min at 14 threads and 47.8 GB peak (swap); first repair iteration 10% after 21 min; stopped
014_route,c4f14ec,detailed route + final,-219.1,,-139.5,,64030,,,flow at e6d2aa2: first pass only; violations in the drc column; setup and hold from the sign-off timing reports of the dirty route (func SS / FF); LVS 4266 shorts
014_signoff,c4f14ec,whole sign-off,-219.1,,-139.5,,41981,23314,,first whole make signoff (2 h 56 min): 21 checks pass; routing; drc and clocks fail; drc column: violations read back by the routing check
015_cts_first,c4f14ec,cts (setup repair stopped),-130.6,,,,,,,flow at 2e3939c: memories mapped without widening; clock gates split before the scan_en repair; repair stalled at -130.6 ps on a clock-gate enable from iteration 279 to 1670; stopped
015_cts_second,c4f14ec,cts (setup repair stopped),-130.6,,,,,,,-max_iterations 600 did not end the repair; stopped at iteration 1168
015_cts_third,c4f14ec,cts (setup repair stopped),-130.6,,,,,,,TNS_END_PERCENT 10 ran the same course to iteration 950; stopped
015_route_resume,c4f14ec,detailed route (stopped),,,,,,,,router continued on run 014's first pass: first iteration 10% after 20 min at 10 threads; DRT-1231 on nine pins; stopped
015_cts,c4f14ec,cts,-154.14,,0.35,,,,,flow at ded2e87: setup repair on the worst path only and no last gasp (352 s); 2175 failing endpoints; 11252 hold buffers (5225 in run 013)
015_global_routing,c4f14ec,global route,,,,0,,,27.17,M2 0.60 M3 0.45 M5-M7 0.15: M2 demand down 41%; 1778287 um of wire; 1563020 vias; usage in the utilization column
016_cts,31a8663,cts,-181.1,-442956,5.0,,,,,flow at 5888a7e (M5 straps 21.6 um; one site of padding): 6329 failing setup endpoints after worst-path repair; 9761 hold buffers; worst paths from the single core reset register
016_global_routing,31a8663,global route,,,,0,,,28.02,1838942 um of wire; 1494168 vias; usage in the utilization column
016_route_first_pass,31a8663,detailed route first pass,,,,,40448,,,71 min at 8 threads; peak 44.8 GB; repair iterations stopped at their start for run 017
018_cts,31a8663,cts,-175.62,,1.94,,,,,flow at 37caed0 on run 016's placement (flow at dbf2f5b): port registers balanced after the tree; farthest port register 61.4 to 21.5 ps at SS and 62.2 to 22.6 ps at FF before repair and 36.0 / 27.1 ps at the end; 9297 hold buffers (9761 in run 016 on the same tree without the balance)
018_hold_trial,31a8663,cts (hold repair only),-181.08,-445121,5.00,,,,,run 016's 4_1_setup.odb with the HB delay cells freed: 3215 hold insertions against 9761 in run 016; with setup violations allowed instead 9936
018_enable_trial,31a8663,cts (setup repair only),-150.85,-113924,,,,,,run 018's first 4_1_ports.odb: 8 of 12 launch registers of failing gate enables (core reset and at_threshold among them) moved to earlier clock nets; 2187 endpoints failing after setup repair against 3936
018_cts_second,31a8663,cts,-175.62,,4.75,,,,,flow at c3e08db: balance again after setup repair and HB delay cells for hold; farthest port register 26.5 ps at SS and 27.0 ps at FF at the end; 4541 HB4xp67 as hold cells (9297 BUFx2 in 018_cts)
018_cts_third,31a8663,cts,-178.78,,4.75,,,,,flow at 05451bc: gate-enable launch registers moved ahead of setup repair (6 of 10; port registers stay); setup repair -178.42 ps against -175.13; taken out again
017_cts,981a33e,cts,-134.2,-37802,5.0,,,,,flow at 041c1a9: eleven copies of the core reset; port registers -20.0 to +26.6 ps of the mean at SS after the balance; 1365 failing setup endpoints after worst-path repair (6329 in run 016); 4762 hold cells with HB freed (9761)
017_global_routing,981a33e,global route,,,,0,,,28.26,1849696 um of wire; 1469700 vias; usage in the utilization column
017_route,981a33e,detailed route (stopped),,,,,39802,,,first pass 71 min at 8 threads (peak 44.4 GB); first repair iteration 29024 violations at 30% after 34 min; stopped for memory and time
017_eco_trial,981a33e,eco (no route) on the first pass,-37.0,-487,5.0,,,,,flow/eco.tcl at 735a7a3 on run 017's first routing pass (extracted; dirty): SLVT swap 2842 cells (3.48% SLVT) took setup from -114.9 to -87.3 ps and 88 endpoints; worst-path repair to -37.0 ps with 26; 801 hold cells; incremental route not run
017_wire_correlation,981a33e,analysis of the first pass,-114.9,-25001,-33.0,,,,,scripts/wire_correlation.tcl at SS: mean clock arrival 570.5 ps platform / 515.3 M5 / 498.3 M6 / 492.7 extracted; setup and hold in the figures columns are extracted; the tree stage moves to M6 clock wires
017_grt_trial,981a33e,detailed route first pass (stopped at 60%),,,,0,14281,,29.93,global route with M2 0.75 and M3 0.55 (0.60 and 0.45 in the flow) on run 017's tree: M2 demand down 30%; 14281 violations at 60% of the first pass against 15829 in run 017; flow unchanged
019_alloc_trial,981a33e,detailed route first pass (stopped at 20%),,,,,7542,,,run 017's global route at 8 threads under jemalloc: 20% in 6:32 at 6.3 GB against 7:45 at 33.0 GB under glibc; same markers
019_schedule_trial,981a33e,detailed route passes 0 and 1 (stopped at 25% of pass 1),,,,,39802,,,run 017's global route at 9 threads under jemalloc; pass 0 39802 in 66.3 min (stock 71 min at 8); marker-driven pass 1 at 20% 30194 in 23:43 (stock full rip-up 30960 in 25:49); cgroup peak 40.4 GiB
019_tree_margin40,981a33e,cts (repeated),-71.4,-13321,-39.8,,,,,hold margin 40 ps: 44311 endpoints under the margin and 33866 HB4xp67 cells (187740 instances); stage run again at 5 ps
019_cts,981a33e,cts,-71.5,-13321,3.7,,,,,clock-gate groups split to 20 um (2171 copies); 1 leaf over 60 ps at TT (35 in run 017); design-rule repair after the scan restitch (1399 buffers); 4406 hold cells; port registers -19.9 to +23.5 ps; worst enable -58.1 ps
019_global_routing,981a33e,global route,,,,0,,,27.88,1838661 um of wire; 1542883 vias; usage in the utilization column
019_route,981a33e,detailed route (stopped by the stage's guard),,,,,2,,,flow schedule at 14 threads under jemalloc: pass 0 40598 in 53 min; pass 1 11925 in 72 min; pass 2 178 in 40 min; passes 3 to 9 down to 2 in 7 min; peak 43.7 GiB; the guard stopped the stage at pass 10 before the wires were written; rerun started
019_route_second,981a33e,detailed route,,,,,2,,,flow schedule at 14 threads under jemalloc from the same global route: 32 passes in 2 h 38 min; peak 43.8 GiB
020_enable_depth,f915b32,synth,,,,,,44500,,124365 cells and 329 clock gates; enable depth at SS with ideal clocks and gates 180 ps early: stream rows 15 cells to 1; pop-fed gates at most 4 cells; descriptor decode 8 to 6; check-store macro registers 14 to 11; main synthesized alike gave 125031 cells
020_eco_route,981a33e,ECO route (stopped),-40.6,,5.0,,,,,run 019's ECO database at 14 threads under jemalloc: repairs in 7 min (2103 hold buffers; 4210 nets lose wires); first pass 10% in 9 min 13 s at 37.1 GB; killed by the kernel at 47 GB; the ECO route left out of the chain
020_grt_repair_trial,981a33e,global route repair,-2.4,,,,,,,run 019's tree database: setup repair to a 35 ps margin with global-route parasitics took -115.4 to -2.4 ps (2830 resized; 174 buffers); the first trial with hold repair allowed to break setup read -222.6 ps
021_tree,f915b32,cts,-72.6,-13666.6,4.3,,,,,worst-path repair from -521.7 ps; 50 worst are enables from out_full_reg (22) and ext_wr_ready_reg (21); 3386 hold buffers; 2410 gate copies; 14 min 38 s at 8 threads
021_global_route,f915b32,global route and repair,0.2,,14.9,0,,,27.14,global-route parasitics: setup -136.1 to +0.2 ps over 854 endpoints under the 35 ps margin; hold margins 15 and 20 ps met with 1694 delay cells; 2259 cells added in 41 min; 1795928 um
021_route,f915b32,detailed route,,,,,2,,,flow schedule at 14 threads under jemalloc: pass 0 40545 in 43 min; pass 1 11836 in 76 min; pass 2 207 in 44 min; 2 left from pass 4 to 31 (M2 spacing between two clock-gate nets and the rails); 3 h 10 min; peak 43.9 GiB
021_extracted,f915b32,extracted route,1.8,0.0,2.6,,2,,,figures void: 32168 capture pins had a 0 ps hold uncertainty from the global-route SDC (finding E1); OpenRCX on the filled route with the SPEF per corner; hold 2.6 ps in shift and capture too; 169 slew misses at SS up to 425 ps; before any Vt swap
021_eco,f915b32,ECO (Vt swap),1.8,0.0,2.6,,2,,,nothing to swap in func shift or capture; 9 min 31 s at 8 threads; power at SS 169 mW (leakage 3.9 mW); its database goes to final
021_again_grt,f915b32,global route after repair,0.2,,14.9,0,,,,run 021 built again from an empty build on a new machine; same figures as the first build (2259 cells added; setup repair stopped at +10.9 ps on its iteration bound); its SDC carries a 0 ps hold uncertainty on 32168 capture pins
021_again_route,f915b32,detailed route (stopped),,,,,40545,,,run 021 built again: pass 0 40545 markers in 4920 s (2573 s in the first build) on a slower machine at 14 threads; stopped by hand in pass 1 at 1 h 28 min since passes 1 and 2 would have ended after the sitting; nothing kept
021_routed,f915b32,detailed route,,,,,2,,,run 021 built again and routed in a sitting of its own: 14 threads under jemalloc; passes 0 to 4 gave the first build's counts (40545 11836 207 6 2) and the schedule stopped after pass 8; 5 h 1 min to the filled database; router peak 43.9 GiB; the same two M2 spacing markers (clock-gate copy to its abutting root buffer under the 36 nm rule)
021_routed_eco,f915b32,ECO (Vt swap),-26.4,-165.6,-5.3,,2,,,each mode from the project SDC on the extracted route: func setup -26.4 ps (clock-gate enable) and hold -5.3 ps; shift hold -60.3 ps (harq_out_tready to tp_valid_reg); capture hold -64.0 ps; 28 SLVT and 23 RVT swaps; route SDC as handed over read +1.6 and +2.6 ps (E1)
021_final,f915b32,final and sign-off,-26.4,-165.6,-63.9,,0,24300.5,,whole sign-off run on the final database (2 h 34 min at 8 jobs): SIGNOFF FAIL; lvs drc and routing pass and failed only on stale pending rows; ir fails (5.65% VDD 5.58% VSS against 3%); slack open (func setup -26.4 ps at SS; hold -5.3 ps func FF and -63.9 ps shift and capture SS on presetn); clocks open (123.1 ps clock slew at TT on 2 pins); electrical open (148 slew pins at SS and 10 unbuffered scan_out ports); drc column is the sign-off routing check
022_trial_slew20,f915b32,global route trial (copy of run 021),-27.9,,16.1,,,,,design-rule repair at a 20% slew and 10% capacitance margin on a copy of run 021's global route (SS func only): 208 buffers; release 1.0's 148 extracted slew misses all at most 255.5 ps at the estimate but 9 projected over 320 ps by their extracted-to-estimate ratio
022_trial_slew34,f915b32,global route trial (copy of run 021),-41.0,,-5.3,,,,,the same at a 34% slew margin: 362 buffers and 255 resized; the 148 pins at most 210.7 ps at the estimate and none projected over 320 ps; setup 13 ps and hold 21 ps worse at SS
021_final_again,f915b32,sign-off run again,-26.4,-165.6,-63.9,,0,24300.5,,second whole sign-off run on the same final database at 82b5c1f (2 h 24 min): SIGNOFF FAIL with 23 passed; lvs drc and routing pass; rtl fails (231 registers differ from the RTL) where the first run passed it on the same files while equiv and gatesim pass; ir slack clocks electrical open on their rows
022_tree,8670b65,cts,-40.7,,4.5,,,,,fourth chain from an empty build on a new machine: worst-path repair (placement parasitics); worst endpoints transposer queue and check-store staged reads; 4304 hold cells; 4 far-sink clock buffers (APB reset synchronizer 100 to 135 um from its leaf); 1625 short clock nets without the non-default rule; 16 scan_out buffers; 0 RVT; 14 min 42 s at 8 threads
022_global_route,08adc17,global route and repair (stopped),17.7,,,0,,,27.35,0 overflow and 1806100 um; design repair at a 34% slew margin 1053 cells in 935 s with no miss left; setup repair to +17.7 ps against the 35 ps margin (1034 SLVT swaps); hold repair on global-route parasitics stopped after about 30 min on 6029 func endpoints at about one delay cell a second
022_trial_cts20,8670b65,cts trial (hold margin 20 ps),-38.8,,-38.5,,,,,the tree stage with its hold margin at 20 ps on run 022's placement: 28645 endpoints short and 17393 delay cells nearly all on scan inputs; one SI pin left at -38.5 ps behind a far-sink clock buffer
022_grt_second,8670b65,global route and repair (stopped),17.7,,,0,,,27.35,flow ae56d5d on the first build's tree database: hold repair on mixed parasitics (func 5900 cells in 155 s); shift and capture setup -3972.6 and -4019.8 ps from scan_en under the 941.2 ps crossing bound; stopped and the SDC changed (583da4b and 2104b2d)
022_grt_third,8670b65,global route and repair (stopped at round 2),17.7,,,0,,,27.35,flow 2104b2d; second build from synthesis: test modes +170.3 ps setup; after round 1 no endpoint below 0 ps; round 2 stopped on EST-0104 after the round's global_connect
022_global_route_done,8670b65,global route and repair,17.3,,7.6,0,,,27.35,flow 947c209; all three modes at or above 0 ps on global-route parasitics (setup +17.3 func and +174.3 test; hold +7.6); hold class margins met everywhere; _174108_/ENA under the 35 ps setup margin; 7115 cells added in 61 min at 12 threads; 4301 SLVT
022_route,8670b65,detailed route,,,,,0,,,flow 947c209; 14 threads under jemalloc alone on the machine: pass 0 40541 in 2206 s; pass 1 10835 in 3371 s; pass 2 255 in 1979 s; 0 violations after pass 6; 2 h 14 min to the filled database; peak 44.3 GiB
022_routed_eco,8670b65,ECO (Vt swap),20.9,0.0,0.5,,,,,flow 8ccf458; each mode from the project SDC on the extracted route: func setup +20.9 ps at SS and +194.0 ps in shift and capture; one hold miss (scan_in[10] to u_decoder.g_lane[6].u_lane.slot[13][8]_reg/SI at -5.1 ps SS) closed by an RVT swap of that register and an SLVT swap of its leaf clock buffer; hold +0.5 ps in every mode; route SDC read the same as the project SDC (E1); 23 min at 12 threads
022_final,8670b65,final,,,,,,,,make final on the ECO database in about 10 min at 12 threads (report session 8 min 24 s peak 5.8 GB); 298729 fill and decap cells; 10105 clock buffers; 23965 repair buffers; 29437 flops; the flow's own drop report (default points) 3.75% VDD and 4.43% VSS at 210 mW SS; not the sign-off drop figure
