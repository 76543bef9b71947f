# the scan's entry report taken as an ingress outcome too
/defect_mapper u_mapper (/,/);/s/^\( *\.post_valid *\)(post_valid),$/\1(post_valid || scan_hit),/
