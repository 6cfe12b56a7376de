run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,notes
place-0,placement,-97.0,-379.1,0.6,0,,23078.3,committed flow; full adder used; no repair after placement; worst Y table S6 to lane sum S7
place-1,placement,16.6,0.0,0.6,0,,23078.3,full adder used; repair_design and repair_timing -setup after stitching; worst X scale copy to S3
place-2,placement,-37.7,-927.9,-1.6,0,,23337.4,full adder barred in synthesis; no repair; worst test_mode to S6 reset; register paths -1.5
place-3,placement,-29.1,-34.0,-1.4,0,,23337.4,as place-2 at density 0.70; S3 to count select 28 ps worse; tightest gcell 131%; density kept at 0.60
place-4,placement,40.6,0.0,-1.6,0,,23337.4,full adder barred and repair after stitching; worst test_mode to count store reset; register paths 51.5; SLVT 17.0%
