date,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-22,early-signoff-taps,place,-293.2,-170326.2,4.7,0.0997,,17293.4,2026-12-22-early-signoff.rst
2026-12-22,early-signoff-keepout,place,-157.8,-55271.9,2.9,0.0997,,16747.5,2026-12-22-early-signoff.rst
2026-12-22,equivalence-reset,place,-70.8,-3972.5,7.8,0.0999,,17118.9,2026-12-22-equivalence.rst
2026-12-22,first-placement,place,-70.8,-3972.5,7.8,0.0999,,17118.9,2026-12-22-first-placement.rst
2026-12-22,placement-repair,place,48.4,0.0,7.8,0.0999,,17156.6,2026-12-22-first-placement.rst
2026-12-22,ci-flow,place,55.2,0.0,6.7,0.0999,,17145.5,
2026-12-22,scan-pins-replaced,place,39.7,0.0,-6.1,0.0991,,17135.7,
2026-12-23,ci-clean-clone,place,39.7,0.0,-6.1,0.0991,,17135.7,
