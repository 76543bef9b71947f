# profiles-loaded level rises without waiting for the pending values
86s/^\( *cfg_loaded_q <= cfg_loaded_q || \)(!any && !pick_q);$/\1(!pick_q);/
