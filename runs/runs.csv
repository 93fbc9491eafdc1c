run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells
place-1,2026-12-22,uncommitted flow scripts,detailed placement,1.53,0.00,0.17,,,6624661,47837
groute-1,2026-12-22,uncommitted flow scripts,trial global route of place-1,-3.20,-327.16,0.17,17916,,6624661,
place-2,2026-12-22,739e114,detailed placement,1.07,0.00,0.17,,,6624661,49088
groute-2,2026-12-22,739e114,trial global route of place-2,-1.67,-80.36,0.17,602,,6624661,49088
groute-3-stacked,2026-12-22,uncommitted,trial global route of place-2 re-repaired in a scratch folder,-2.97,-192.77,0.17,670,,6624661,49088
groute-3-spread,2026-12-22,uncommitted,as groute-3-stacked with the repeaters spread over the junctions,-0.14,-0.31,0.17,724,,6624661,49169
place-3,2026-12-22,e6d6794,detailed placement with spread repeaters (CI run in a clean checkout),1.09,0.00,,,,6624661,
cts-1,2026-12-23,ae4b35d,clock tree from the stock builder and repair,0.60,0.00,0.05,,,6624661,
cts-2,2026-12-23,22dea64,clock tree with the planned trunk and repair,0.94,0.00,0.05,,,6624661,
groute-4-rerouted,2026-12-23,22dea64,global route repaired on the first route and routed again,0.17,0.00,0.02,1000,,6624661,
groute-4,2026-12-23,a41754e,global route with repair in an incremental route and antenna diodes (first route's overflow),0.14,0.00,0.05,1060,,6624661,
groute-5,2026-12-23,cccc29d,global route with met1 0.35 and met3 0.0 and 20 iterations,0.00,0.00,0.06,0,,6624661,
route-1,2026-12-23,cccc29d,detailed route of groute-5 (7 router violations),,,,0,7,6624661,
signoff-1,2026-12-23,78ad7f3,whole sign-off run on route-1 (extracted; setup at ss),-0.547,-2.133,0.011,,1,6624661,
eco-1,2026-12-23,f10df1b,ECO on route-1: clock balance and repair on extracted parasitics then a new route (repair without wire estimates),-2.03,-66.89,0.06,,0,6624661,
eco-2,2026-12-23,7b20a02,ECO on route-1 with wire estimates for the repair (stopped at the final placement check; not measured),,,,,1,6624661,
eco-3,2026-12-23,2f74344,ECO on route-1: clock balance and repair on extracted parasitics then a new route with antenna rounds,0.22,0.00,0.04,,1,6624661,
signoff-2,2026-12-23,2f74344,whole sign-off run on eco-3 (extracted; setup at ss and hold at ff),0.167,0.000,0.062,,,6624661,
eco-4,2026-12-23,43c6307,ECO trial on route-1: SRAM input buffers and three repair passes on the route's own extraction (32 slew pins left),0.15,0.00,0.045,,0,6624661,
route-2,2026-12-23,05e7b5f,make signoff from a clean clone through detailed route (detailed route 0 violations; 282 antenna nets left to the ECO),0.40,0.00,0.07,1,0,6624661,
signoff-3,2026-12-23,848302f,whole sign-off run on eco-4 (extracted; 0.75 ns from clk_cfg into clk_core; design failed on a thirteenth bench run),0.140,0.000,0.061,,0,6624661,51493
signoff-4,2026-12-23,d0e2c5b,whole sign-off run on eco-4 again (twelve bench runs; SIGNOFF OPEN on electrical only; 29 passed),0.140,0.000,0.061,,0,6624661,51493
route-3,2026-12-24,50de9b1,make signoff from an empty build folder through detailed route (slack from the global route after its repair; 2 router violations left to the ECO),0.34,0.00,0.03,0,2,6624661,
eco-5,2026-12-24,50de9b1,ECO stage of make signoff with long-net repeaters; stopped in pass 2 (figures after pass 1 on the stage's own extraction: 14 slew pins),0.327,0.00,0.047,,,6624661,
eco-6,2026-12-24,d300c8d,ECO stage of make signoff with repeaters counted from the routed wire; five passes; 1 slew pin left (stage's own extraction),0.320,0.00,0.048,,0,6624661,
signoff-5,2026-12-24,d300c8d,whole sign-off run in make signoff on eco-6 (SIGNOFF OPEN on electrical only: 1 slew pin and 1 capacitance pin; 29 passed),0.275,0.000,0.060,,0,6624661,58169
release-1,2026-12-24,9129f8b,"release run (--release) on eco-6 (SIGNOFF FAIL: electrical, 1 slew and 1 capacitance pin; 30 passed)",0.275,0.000,0.060,,0,6624661,58169
eco-7,2026-12-24,3e35498,ECO stage of make signoff with repeater paths round the SRAMs and SRAM outputs measured against 90% of their limit; two passes; no slew or capacitance pin left (stage's own extraction),0.324,0.00,0.047,,0,6624661,58154
release-2,2026-12-24,fe4034f,release run (--release) on eco-7 beside signoff-6 (SIGNOFF FAIL: record only; excepted_endpoints 6100 against signoff-5's recorded 6104; 30 passed),0.278,0.000,0.058,,0,6624661,58154
signoff-6,2026-12-24,fe4034f,whole sign-off run on eco-7 (SIGNOFF PASS; 30 passed),0.278,0.000,0.058,,0,6624661,58154
release-3,2026-12-24,4431aa6,release run (--release) on eco-7 (SIGNOFF PASS; 31 passed),0.278,0.000,0.058,,0,6624661,58154
rebuild-1,2026-12-25,e4c7dcf,release 1.0 rebuilt from an empty build folder (make final); sign-off checks parasitics slack power and IR only (SIGNOFF PARTIAL; 4 passed),0.2775,0.000,0.058,,0,6624661,58154
gpl-3,2026-12-25,uncommitted flow scripts,global placement with virtual placer repairs then the repair stage (placement estimate; dropped),0.65,0.00,,,,6624661,
repair-1,2026-12-25,uncommitted flow scripts,repair stage trials on gpl-3's placement; 10% margin kept (placement estimate),1.10,0.00,,,,6624661,
cts-3,2026-12-25,583ee6e,clock trees with clkbuf_8 leaves after the 10% repair (placement estimate),1.28,0.00,0.05,,,6624661,
groute-6,2026-12-25,583ee6e,global route with long-net repeaters round the SRAMs and two repair rounds (global-route estimate),0.07,0.00,0.05,0,,6624661,51075
route-4,2026-12-25,uncommitted flow scripts,first one-route stage on groute-6; route with 0 violations then stopped in the route after its first diode round,,,,,0,6624661,
route-5,2026-12-25,583ee6e,one-route stage on groute-6; pass 0 (diodes clock balance repair) and its route; stopped in pass 1 with EST-0104 (figures on the stage's own extraction before pass 1),0.135,0.000,0.037,,0,6624661,53422
signoff-7a,2026-12-25,5a0768c,make signoff from an empty build folder; detailed route stage stopped in pass 1 with GRT-0703 after antenna repeaters on three clock nets (figures on the stage's own extraction before pass 1),0.135,0.000,0.037,,,6624661,53422
signoff-7b,2026-12-25,d872b4b,make signoff from an empty build folder; stopped in the route of pass 2 (92 violations after 15 iterations) at the end of the session (figures on the stage's own extraction before pass 2),0.114,0.000,0.039,,1,6624661,53962
signoff-8,2026-12-25,ceb3935,make signoff from an empty build folder; detailed route stage stopped after the first round of pass 0's held route (1229 routing violations left; figures on the stage's own extraction before pass 0),-0.408,,0.043,,1229,6624661,
signoff-9,2026-12-25,028d3a6 then dca1d73,detailed route stage from signoff-8's global route; stopped in pass 0's in-session route which repeats signoff-7's (figures on the stage's own extraction before pass 0),-0.408,,0.043,,,6624661,
signoff-10a,2026-12-25,f6b5bf4,make signoff from an empty build folder; stopped in the route of pass 1 once the trial of diodes on the estimate ended (figures on the stage's own extraction before pass 1),0.135,,0.037,,,6624661,
signoff-10t,2026-12-25,f6b5bf4 with diodes on the estimate,detailed route stage alone on 7 threads from signoff-8's global route; five passes (one antenna net left; figures on the stage's own extraction after it),0.19,0.00,0.03,,1,6624661,54637
signoff-10b,2026-12-25,85ef0d2,make signoff from an empty build folder (2 h 56 min); sign-off run fails only clocks (194 clock pins over 150 ps at tt); figures from the sign-off run,0.133,0.000,0.028,0,0,6624661,54638
signoff-11t,2026-12-26,f47f8b0,detailed route stage alone on 6 threads from the global route of release 1.0's RTL; stopped in the route of pass 1 (figures on the stage's own extraction before pass 1),0.086,,0.039,,,6624661,
signoff-11,2026-12-26,965d359 then 7eda912,make signoff from an empty build folder with the repaired RTL; stopped by the end of its session in pass 4 of the detailed route stage (figures on the stage's own extraction before pass 4),0.092,,0.024,,,6644623,
signoff-12,2026-12-26,5da4782,make signoff from an empty build folder with the repaired RTL; stopped by an error in the ECO stage after 5 h 16 min (setup and antenna from a new timer session on the detailed route database with the kit's max extraction),-0.292,,0.037,,,6644623,
signoff-13,2026-12-26,69e5a38 then 7163d85,make signoff from an empty build folder on 12 threads with the repaired RTL at the fixed outline; SIGNOFF PASS (30 checks),0.131,0.00,0.075,0,0,6624661,55665
release-4,2026-12-26,dea7e9d,release run (--release) on signoff-13 (SIGNOFF PASS; 31 passed),0.131,0.00,0.075,,0,6624661,55665
