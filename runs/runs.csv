date,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-22,early-signoff-taps,place,-293.2,-170326.2,4.7,0.0997,,17293.4,2026-12-22-early-signoff.rst
2026-12-22,early-signoff-keepout,place,-157.8,-55271.9,2.9,0.0997,,16747.5,2026-12-22-early-signoff.rst
2026-12-22,equivalence-reset,place,-70.8,-3972.5,7.8,0.0999,,17118.9,2026-12-22-equivalence.rst
2026-12-22,first-placement,place,-70.8,-3972.5,7.8,0.0999,,17118.9,2026-12-22-first-placement.rst
2026-12-22,placement-repair,place,48.4,0.0,7.8,0.0999,,17156.6,2026-12-22-first-placement.rst
2026-12-22,ci-flow,place,55.2,0.0,6.7,0.0999,,17145.5,
2026-12-22,scan-pins-replaced,place,39.7,0.0,-6.1,0.0991,,17135.7,
2026-12-23,ci-clean-clone,place,39.7,0.0,-6.1,0.0991,,17135.7,
2026-12-23,cts-macro-leaves,cts,,,10.0,,,17327.5,2026-12-23-clock-tree.rst
2026-12-23,cts-macro-buffers,cts,31.5,0.0,10.0,,,17251.9,2026-12-23-clock-tree.rst
2026-12-23,grt-adjust-0.20,grt,20.3,0.0,10.5,1,,17302.0,2026-12-23-first-route.rst
2026-12-23,grt-adjust-0.25,grt,19.7,0.0,10.7,3,,17301.3,2026-12-23-first-route.rst
2026-12-23,grt-adjust-0.30,grt,19.2,0.0,10.5,9,,17300.6,2026-12-23-first-route.rst
2026-12-23,grt-adjust-0.35,grt,19.9,0.0,11.0,72,,17304.2,2026-12-23-first-route.rst
2026-12-23,grt-adjust-0.40,grt,19.2,0.0,11.0,156,,17303.6,2026-12-23-first-route.rst
2026-12-23,route-first,route,,,,9,1393,17300.6,2026-12-23-first-route.rst
2026-12-23,route-pin-columns,final,32.5,0.0,12.5,10,0,17302.0,2026-12-23-first-route.rst
2026-12-23,signoff-timing,final,45.9,0.0,12.0,10,0,17302.0,2026-12-23-signoff-timing.rst
2026-12-23,port-buffers,final,35.7,0.0,11.0,3,0,17318.7,2026-12-23-signoff-timing.rst
2026-12-23,signoff-full,final,45.7,0.0,11.1,3,0,17318.7,2026-12-23-signoff-full.rst
2026-12-23,output-buffers,final,36.0,0.0,11.3,7,0,17341.6,2026-12-23-signoff-full.rst
2026-12-23,shift-reset-case,final,45.7,0.0,11.1,7,0,17341.6,2026-12-23-signoff-timing.rst
2026-12-23,reset-bypass,final,55.5,0.0,12.0,14,0,17436.8,2026-12-23-rtl-freeze.rst
2026-12-23,bump-grid,final,55.5,0.0,12.0,14,0,17436.8,2026-12-23-rtl-freeze.rst
2026-12-23,fitted-scales,final,38.8,0.0,10.2,25,0,17369.1,2026-12-23-rtl-freeze.rst
2026-12-23,rtl-freeze-signoff,final,50.2,0.0,6.8,25,0,17369.1,2026-12-23-rtl-freeze.rst
2026-12-23,read-write-hold,place,55.9,0.0,-9.0,0.0985,,17153.3,2026-12-23-macro-read-write.rst
2026-12-23,release-1.0,final,46.1,0.0,5.4,25,0,17324.6,2026-12-23-release-1.0.rst
2026-12-23,release-1.1,final,47.4,0.0,6.2,51,0,20258.9,2026-12-23-release-1.1.rst
2026-12-23,spare-cells,final,46.1,0.0,10.4,,0,20328.1,2026-12-23-spare-cells.rst
2026-12-23,pin-plan,final,76.7,0.0,6.8,7,0,20238.6,2026-12-23-pin-plan.rst
2026-12-24,release-1.2,final,49.5,0.0,8.0,61,0,19689.0,2026-12-24-release-1.2.rst
2026-12-24,revision-1.3-first-signoff,eco-final,49.5,0.0,8.0,,0,19689.0,2026-12-24-revision-1.3-first-signoff.rst
2026-12-24,release-1.3,eco-final,49.5,0.0,8.0,,0,19689.0,2026-12-24-release-1.3.rst
2026-12-25,release-1.4-diagnosis,final,49.5,0.0,8.0,61,0,19689.0,2026-12-25-release-1.4-diagnosis.rst
2026-12-25,release-1.4,final,66.4,0.0,9.9,71,0,19394.8,2026-12-25-release-1.4.rst
2026-12-25,release-1.4-second-build,final,64.9,0.0,10.1,42,0,19525.7,2026-12-25-release-1.4-second-build.rst
2026-12-25,release-1.5,final,56.3,0.0,8.2,21,0,21052.6,2026-12-25-release-1.5.rst
2026-12-26,release-1.6,final,71.3,0.0,9.1,126,0,22848.3,2026-12-26-release-1.6.rst
2026-12-26,release-1.7,final,49.1,0.0,8.6,196,0,23992.5,2026-12-26-release-1.7.rst
