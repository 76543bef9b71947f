# Murphi models of the sequence protocol and the slot-table pipeline

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300
MODEL_NAMES   := sequence_lops slot_pipeline

# Each variant changes one constant of a model and must fail with the message
# given, so that the checks are seen to fail. gap_exit and host_write_view
# reproduce open questions of the specification rather than faults.
MODEL_VARIANTS := add_gap gap_exit host_write_view host_read_s2 one_event_port no_forwarding

add_gap_MODEL            := sequence_lops
add_gap_EDIT             := s/^  ADD_GAP : false;/  ADD_GAP : true;/
add_gap_EXPECT           := LOPS entered on fewer missing packets than the entry run
gap_exit_MODEL           := sequence_lops
gap_exit_EDIT            := s/^  CHECK_GAP_EXIT : false;/  CHECK_GAP_EXIT : true;/
gap_exit_EXPECT          := good run reached but LOPS not left
host_write_view_MODEL    := sequence_lops
host_write_view_EDIT     := s/^  CHECK_HOST_WRITE : false;/  CHECK_HOST_WRITE : true;/
host_write_view_EXPECT   := framer view matches the LOPS state once the queue is empty
host_read_s2_MODEL       := slot_pipeline
host_read_s2_EDIT        := s/^  COUNTER_HOST_READ : 4;/  COUNTER_HOST_READ : 2;/
host_read_s2_EXPECT      := read-modify-write starts before the previous one has written
one_event_port_MODEL     := slot_pipeline
one_event_port_EDIT      := s/^  EVENT_PORTS : 2;/  EVENT_PORTS : 1;/
one_event_port_EXPECT    := more events in one cycle than the event FIFO takes
no_forwarding_MODEL      := slot_pipeline
no_forwarding_EDIT       := s/^  FORWARD_STATUS : true;/  FORWARD_STATUS : false;/
no_forwarding_EXPECT     := scan event carries a stale framer status

MODEL_STEMS := $(MODEL_NAMES) $(MODEL_VARIANTS:%=variant_%)

.PHONY: model
.SECONDARY: $(MODEL_STEMS:%=$(MODEL_BUILD)/%.c) $(MODEL_STEMS:%=$(MODEL_BUILD)/%.checker) \
            $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variant_%.m)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_BUILD)/variant_%.fail)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	rumur --threads 1 --output $@ $<

$(foreach variant,$(MODEL_VARIANTS),$(eval $(MODEL_BUILD)/variant_$(variant).m: $(MODEL_SOURCE)/$($(variant)_MODEL).m))

$(MODEL_BUILD)/variant_%.m:
	@mkdir -p $(@D)
	sed '$($*_EDIT)' $(MODEL_SOURCE)/$($*_MODEL).m > $@
	@if cmp -s $(MODEL_SOURCE)/$($*_MODEL).m $@; then echo "model: variant $* changes nothing"; exit 1; fi

$(MODEL_BUILD)/variant_%.c: $(MODEL_BUILD)/variant_%.m
	rumur --threads 1 --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that is cut by the time-out, or that ends without the checker's own
# verdict, fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A3 'Status:' $(MODEL_BUILD)/$*.log | grep -v '^$$' || true; \
	grep 'states,.*rules fired' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$*.log || true; \
	    echo "model $*: FAIL (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; fi
	@echo "model $*: PASS"
	@touch $@

$(MODEL_BUILD)/variant_%.fail: $(MODEL_BUILD)/variant_%.checker
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/variant_$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/variant_$*.log; then \
	    echo "model variant $*: did not fail as expected (exit $$status, log $(MODEL_BUILD)/variant_$*.log)"; exit 1; fi
	@echo "model variant $*: fails as expected: $($*_EXPECT)"
	@touch $@
