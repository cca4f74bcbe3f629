run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,signoff_wns_ns
place-01,place,0.10,0.00,-0.69,10345,,3956184,
place-02,place,0.20,0.00,-0.68,5287,,3933674,
place-03,place,0.23,0.00,-0.68,2337,,3931668,
place-04,place,-0.01,-0.01,-0.67,6648,,3931307,
place-05,place,0.16,0.00,-0.67,6698,,3931307,
place-06,place,0.25,0.00,-0.68,278,,3943398,
place-07,place,0.17,0.00,-0.67,221,,3924715,
cts-01,cts,0.00,0.00,0.00,,,4262168,
route-01,route,0.08,0.00,,719,0,4329907,
place-08,place,0.15,0.00,-0.68,266,,3940629,
cts-02,cts,,,,,,,
cts-03,cts,0.00,0.00,0.10,,,,
cts-05,cts,0.08,0.00,0.10,,,4091077,
route-02,route,0.01,0.00,0.07,298,0,4145812,
place-09,place,0.00,0.00,,,,3533732,
route-03,route,0.29,0.00,0.05,734,0,3706539,
route-04,route,0.27,0.00,0.06,641,0,3710868,
route-05,route,0.28,0.00,0.04,928,0,3714630,
route-06,route,0.02,0.00,0.06,808,0,3881755,
signoff-01,signoff,0.04,0.00,0.05,,0,2596463,0.04
handoff-01,handoff,0.10,0.00,0.05,,,,
handoff-01-pileup,handoff,-0.04,,0.05,,,,
cts-06a,route,,-1.53,0.02,539,0,3706045,-0.31
cts-06b,route,,-0.03,0.03,457,0,3714094,-0.02
cts-06c,route,,0.00,0.05,640,0,3731641,0.11
cts-06d,route,,-0.01,0.04,825,0,3727618,-0.01
shift-01,route,,0.00,0.03,1016,0,3909358,0.03
route-07,eco,0.04,0.00,0.07,808,0,,0.04
pd-01-base,route,,,,162,,,
pd-01-pileup,route,,,,1841,,,
pd-04-base,route,,,,32,,,
pd-04-pileup,route,,,,246,,,
pd-03-base,route,0.35,0.00,0.03,17,0,,
pd-03-pileup,route,0.04,0.00,0.04,130,0,,
route-09-base,route,0.33,0.00,0.04,14,0,,0.33
route-09-pileup,route,0.11,0.00,0.05,136,0,,
release-1.0-base,signoff,0.33,0.00,0.05,14,0,2640175,0.33
release-1.0-pileup,signoff,0.11,0.00,0.05,136,0,2872010,0.11
eco-01-base-eco,eco,0.33,0.00,0.05,,0,2642059,0.33
release-1.1-base-eco,signoff,0.33,0.00,0.05,,0,2642059,0.33
release-1.1-pileup-eco,signoff,0.11,0.00,0.05,,0,2873857,0.11
drc-01-base-eco,drc,,,,,0,,
drc-01-pileup-eco,drc,,,,,0,,
eco-02-base-spare-first,eco,0.29,0.00,0.04,,0,2678436,
eco-02-pileup-spare-first,eco,0.11,0.00,0.05,,0,2910235,
eco-02-base-spare,eco,0.33,0.00,0.03,,0,2678436,
eco-02-pileup-spare,eco,0.12,0.00,0.05,1,0,2910235,
signoff-02-base-spare,signoff,0.33,0.00,0.05,,0,2678435,0.33
signoff-02-pileup-spare,signoff,0.12,0.00,0.05,,0,2910234,0.12
release-1.2-base-spare,signoff,0.33,0.00,0.05,,0,2678435,0.33
release-1.2-pileup-spare,signoff,0.12,0.00,0.05,1,0,2910234,0.12
layout-04,check,,,,,,,
saturation-01,bench,,,,,,,
eco-03-base-metal,signoff,0.33,0.00,0.05,,0,2678435,0.33
eco-03-pileup-metal,signoff,0.12,0.00,0.05,,0,2910234,0.12
drc-02-base-metal,drc,,,,,0,,
drc-02-pileup-metal,drc,,,,,0,,
release-1.3-base-metal,signoff,0.33,0.00,0.05,,0,2678435,0.33
release-1.3-pileup-metal,signoff,0.12,0.00,0.05,,0,2910234,0.12
views-01-base-metal-kit,timing,0.18,0.00,0.00,,,,
views-01-pileup-metal-kit,timing,-0.18,-3.20,0.01,,,,
