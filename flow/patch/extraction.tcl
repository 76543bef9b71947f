# Extraction that the ECO times on, read once for each corner

# The router's own extractor reads the top's clock trunks 7 to 12% lighter
# than sign-off's, from the coupling to wires on the layers above and below,
# and none of its settings closes the gap. ECO_EXTRACTION_TCL gives
# extract_layout, which extracts the loaded layout as sign-off does. The
# platform has one rules set, so each corner reads the same extraction, with
# read_spef -corner as sign-off times it.
if { ![info exists ::env(ECO_EXTRACTION_TCL)] || $::env(ECO_EXTRACTION_TCL) eq "" } {
  error "ECO: ECO_EXTRACTION_TCL is not set"
}
source $::env(ECO_EXTRACTION_TCL)

proc extract_corners { spef } {
  extract_layout $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
