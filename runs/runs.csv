run,date,commit,engines,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-e6,2026-12-21,4eeade1,6,synthesis,126813,-159,,,,,34278,2026-12-21-first-synthesis.rst
synth-e4,2026-12-21,4eeade1,4,synthesis,101404,-225,,,,,29736,2026-12-21-first-synthesis.rst
synth-e3,2026-12-21,4eeade1,3,synthesis,89997,16,,,,,27569,2026-12-21-first-synthesis.rst
place-e6-trial,2026-12-21,3ca781a,6,placement,129329,-191.3,-21633,,203,,37427,2026-12-21-placement-trial.rst
place-e3,2026-12-21,3d50bd5,3,placement,89997,-247.1,-89717,,180,,29559,2026-12-21-placement-e3.rst
place-e3-reset,2026-12-21,114fe65,3,placement,87741,-413.9,-226382,,225,,29472,2026-12-21-placement-e3.rst
place-e3-scan-pins,2026-12-21,9a8edf8,3,placement,87741,-339.1,-131879,,181,,29440,2026-12-21-placement-e3.rst
place-e3-timing-io,2026-12-21,e3721d6,3,placement,87911,-49.1,-372,,,,29548,2026-12-21-placement-timing-io.rst
place-e3-corr,2026-12-21,262c5be,3,placement,89209,-286.8,-2450,,,,30069,2026-12-21-placement-timing-corr.rst
place-e3-int,2026-12-21,442bff1,3,placement,88608,-37.9,-39.7,,128,,30049,2026-12-21-placement-integrated.rst
place-e3-grid,2026-12-21,1f472d5,3,placement,88608,-37.9,-39.7,,168,,30049,2026-12-21-power-grid.rst
synth-e3-head,2026-12-21,ac33908,3,synthesis,88608,15,,,,,27850,
droute-e3-first,2026-12-21,f739ea5,3,detailed route,,22.7,0,9.4,,1025,,2026-12-21-route.rst
cts-e3,2026-12-21,0e6d5c0,3,clock tree,,9.9,0,10.0,,,30427,2026-12-21-clock-tree.rst
route-e3,2026-12-21,0e6d5c0,3,global route,,32.7,0,11.1,64,,30918,2026-12-21-route.rst
droute-e3,2026-12-21,0e6d5c0,3,detailed route,103019,4.3,0,10.0,,0,30918,2026-12-21-route.rst
cts-e3-final,2026-12-21,73b258f,3,clock tree,,8.1,0,10.0,,,30435,2026-12-21-clock-tree.rst
droute-e3-final,2026-12-21,73b258f,3,detailed route,102948,7.2,0,10.0,46,0,30906,2026-12-21-route.rst
signoff-full,2026-12-21,3961378,3,sign-off,89336,41.6,0,9.8,0,0,15066,2026-12-21-signoff.rst
droute-e3-decap,2026-12-21,f1442e6,3,detailed route,102948,7.2,0,10.0,46,0,30906,2026-12-21-eco.rst
eco-e3,2026-12-21,f1442e6,3,ECO,102948,7.2,0,10.0,46,0,30906,2026-12-21-eco.rst
droute-e3-hold-off,2026-12-21,f1442e6,3,detailed route,98426,43.8,0,5.5,77,0,30538,2026-12-21-eco.rst
droute-e3-hold40,2026-12-21,f1442e6,3,detailed route,118826,-23.8,-23.8,14.2,63,0,32182,2026-12-21-eco.rst
eco-e3-hold40,2026-12-21,f1442e6,3,ECO,118826,4.6,0,14.2,63,0,32182,2026-12-21-eco.rst
eco-e3-fe29f63,2026-12-21,fe29f63,3,ECO,99044,18.5,0,8.5,83,0,30577,2026-12-21-eco.rst
eco-e3-d5fb204,2026-12-21,d5fb204,3,ECO,99358,22.5,0,10.2,67,0,30592,2026-12-21-eco.rst
eco-e3-holdcut,2026-12-21,48404e4,3,ECO,100049,47.6,0,5.0,,0,,2026-12-21-eco.rst
release-1.0,2026-12-21,fec4ef9,3,sign-off,89336,17.4,0,8.9,0,0,14752,2026-12-21-release.rst
place-spares-11x6,2026-12-21,aee3a8c,3,placement,89336,,,,,,,2026-12-21-spares.rst
signoff-spares-first,2026-12-21,aee3a8c,3,sign-off,89336,,,,,,14894,2026-12-21-spares.rst
record-1.1,2026-12-21,fdf37ca,3,sign-off,89336,46.9,0,6.5,,0,14899,2026-12-21-spares.rst
release-1.1,2026-12-21,e4b6e59,3,sign-off,89336,46.9,0,6.5,0,0,14899,2026-12-21-release-1.1.rst
record-1.2,2026-12-21,2014aa7,3,sign-off,88775,46.9,0,4.5,0,0,14899,2026-12-21-eco-rev2.rst
release-1.2,2026-12-22,258636c,3,sign-off,88775,46.9,0,4.5,0,0,14899,2026-12-21-release-1.2.rst
signoff-engine-1,2026-12-22,3cfd471,6,sign-off,12899,28.0,0,13.9,0,0,3891.1,2026-12-22-tni-engine-signoff.rst
layout-tni6-1,2026-12-22,485fadd,6,routed,59588,1.5,0,5.7,2728,0,60842.3,2026-12-22-tni6-layout.rst
signoff-tni6-1,2026-12-22,485fadd,6,sign-off,50419,9.0,0,5.4,0,316203,60842,2026-12-22-tni6-signoff.rst
signoff-tni6-2,2026-12-22,d75d91e,6,sign-off,50419,9.0,0,5.4,0,0,60842,2026-12-22-tni6-signoff.rst
ci-derivative,2026-12-22,3ca9462,6,ci,,,,,,,,2026-12-22-ci-derivative.rst
tni6-reset-layout,2026-12-22,7c0f825,6,eco,59906,-97.4,-283.4,5.0,0,,60842,2026-12-22-tni6-reset-layout.rst
tni6-ir-before,2026-12-22,def1bfe,6,sign-off ir,,,,,,,60842,2026-12-22-tni6-ir.rst
tni6-ir-centred,2026-12-22,def1bfe,6,sign-off ir,,,,,,,60842,2026-12-22-tni6-ir.rst
tni6-east-b,2026-12-22,2f36f45,6,eco,58478,-39.2,-2302.5,4.8,,0,60842,2026-12-22-tni6-clock-east.rst
tni6-east-c,2026-12-22,2f36f45,6,eco,59827,-187.2,-14302.8,5.2,,0,60842,2026-12-22-tni6-clock-east.rst
tni6-east-d,2026-12-22,def1bfe,6,eco,59586,-7.6,-13.3,5.5,,0,60842,2026-12-22-tni6-clock-east.rst
tni6-mutants,2026-12-22,2f36f45,6,bench,,,,,,,,2026-12-22-tni6-mutants.rst
handoff-tni6,2026-12-22,def1bfe,6,hand-off,59586,-4.5,-4.7,8.8,,0,60842,2026-12-22-tni6-handoff.rst
tni6-density-078,2026-12-22,289ce82,6,trial route,,-170.7,-2930.4,,1257,,60842,2026-12-22-tni6-density.rst
tni6-density-085,2026-12-22,289ce82,6,trial route,,-109.5,-1090.2,,1645,,60842,2026-12-22-tni6-density.rst
tni6-ratios,2026-12-22,def1bfe,6,layout ratios,59586,,,,,,60842,2026-12-22-tni6-ratios.rst
release-2.0,2026-12-22,e60a086,6,release,59586,7.4,0,3.9,0,0,60842,2026-12-22-release-2.0.rst
release-2.0-b,2026-12-23,560d24b,6,release,59586,22.9,0,3.9,0,0,60842,2026-12-23-release-2.0.rst
grade-trial-engine,2026-12-23,6a26c6b,6,placement,14087,-86.8,-258.0,7.4,,,3891.1,2026-12-23-grade-trial.rst
grade-trial-tni6,2026-12-23,6a26c6b,6,placement,55899,-152.8,-2549.1,,,,60842.3,2026-12-23-grade-trial.rst
grade-reference-engine,2026-12-23,6a26c6b,6,placement,13511,36.5,0.0,7.1,,,3891.1,2026-12-23-grade-trial.rst
grade-reference-tni6,2026-12-23,6a26c6b,6,placement,56032,-170.7,-2930.4,,,,60842.3,2026-12-23-grade-trial.rst
grade-groups-tni6,2026-12-23,a4cb222,6,placement,55915,-88.2,-2520.9,,,,60842.3,2026-12-23-grade-groups.rst
grade-rank-tni6,2026-12-23,1a2d41f,6,placement,56434,-101.1,-1318.1,,,,60842.3,2026-12-23-grade-rank.rst
rev2-rtl-load,2026-12-23,7cc630f,3,signoff,,,,,,,,2026-12-23-rev2-rtl-load.rst
make-signoff-parts,2026-12-23,7cc630f,6,release,59586,22.9,0,3.9,0,0,60842,2026-12-23-make-signoff.rst
tni6-mutant-94,2026-12-23,83b3d4a,6,bench,,,,,,,,2026-12-23-tni6-mutant-94.rst
grade-pass1-engine,2026-12-23,88e2ab3,6,signoff,13629,15.9,0,13.1,0,0,3891.1,2026-12-23-grade-first-pass.rst
grade-pass1-tni6,2026-12-23,e3a986a,6,trial-route,,-102.2,,,8158,112,60842.3,2026-12-23-grade-first-pass.rst
ci-grade,2026-12-23,9b5aab1,6,ci,,,,,,,,2026-12-23-ci-grade.rst
make-signoff-rtl-again,2026-12-23,e6c9b47,6,release,59586,22.9,0,3.9,0,0,60842,2026-12-23-rev2-rtl-again.rst
