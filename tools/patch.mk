# Tool commands of the functional ECO, included by flow/patch.mk

# The router's netlist update, a hook of the ECO script
NETLIST_UPDATE_TCL := $(abspath tools/netlist_update.tcl)

# Equivalence of a top netlist with the RTL, the slices taken as black boxes
# $(1) sources, $(2) netlist, $(3) synthesis stages, $(4) the job's folder.
# As for the slice, the checker runs in the real folder with its inputs one
# level down, scan_en is held low and the scan outputs come off both sides.
define equivalence-top
	rm -rf $(4) && mkdir -p $(4)/in/lib
	cp $(EQUIV_LIBS) $(4)/in/lib/
	$(SYNTH) ref --threads $(TOOL_THREADS) --top nightjar_oam --blackbox oam_slice \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(1) \
	    > $(4)/ref.log 2>&1 || { cat $(4)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py --top nightjar_oam --port scan_out $(2) > $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	sed -e 's/@TOP@/nightjar_oam/' -e 's|@LIBS@|$(foreach lib,$(notdir $(EQUIV_LIBS)),in/lib/$(lib),)|' \
	    -e 's/,]/]/' tools/eqcheck/nightjar_oam.yml > $(4)/job.yml
	cd $$(realpath $(4)); status=0; $(EQUIV) --config job.yml > run.log 2>&1 || status=$$?; \
	    tail -20 run.log; exit $$status
endef

# Files of the top's equivalence job
EQUIV_TOP_FILES = tools/eqcheck/nightjar_oam.yml tools/eqcheck/drop_ports.py tools/patch.mk

# Extraction of the ECO by OpenROAD's extractor, whose coupling to the layers
# above and below agrees with sign-off's where the router's does not
export ECO_EXTRACTION_TCL := $(abspath tools/extraction.tcl)
