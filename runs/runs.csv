run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_place_01,detailed placement,0.088,0.000,,0,,16038
top_place_01,detailed placement,-0.170,-1.361,,386,,157720
slice_place_02,detailed placement,0.103,0.000,,0,,13600
top_place_02,detailed placement,-0.146,-1.135,,0,,136161
slice_place_03,detailed placement,0.120,0.000,,0,,13600
top_place_03,detailed placement,0.079,0.000,,0,,136161
slice_route_01,sign-off,0.195,0.000,0.008,0,0,13600
top_route_01,sign-off,0.054,0.000,0.008,0,20,136161
slice_route_02,sign-off,0.195,0.000,0.008,0,0,13600
top_route_02,sign-off,0.054,0.000,0.008,0,0,136161
slice_closure,sign-off,0.183,0.000,0.007,0,0,13600
top_closure,sign-off,0.079,0.000,0.007,0,0,136161
top_feed_trial,sign-off,0.071,0.000,0.002,0,66,136161
top_release,sign-off,0.071,0.000,0.002,0,0,136161
eco_top,sign-off,0.071,0.000,0.011,0,0,136161
hold_top,sign-off,0.071,0.000,0.011,0,0,136161
iso_slice,sign-off,0.182,0.000,0.007,0,0,13600
iso_top,sign-off,0.071,0.000,0.011,0,0,136161
handoff_slice,sign-off,0.182,0.000,0.007,0,0,13600
handoff_top,sign-off,0.071,0.000,0.011,0,0,136161
checks_slice,sign-off,0.182,0.000,0.007,0,0,13600
checks_top,sign-off,0.071,0.000,0.011,0,0,136161
