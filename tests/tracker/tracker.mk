# Release tracker: acknowledgments around the transfer cycle. Included after tests/checks.mk.

TRACKER_OUT   := build/tracker
TRACKER_RTL   ?= rtl/top/wls_tracker.sv
TRACKER_GATE  := rtl/common/wls_clock_gate.sv $(filter sim/ICG%,$(CHECKS_RTL_MODELS))
TRACKER_BENCH := tests/tracker/wls_tracker_ack.sv

.PHONY: tracker-ack tracker-ack-broken
tracker-ack tracker-ack-broken: CHECKS_OUT := $(TRACKER_OUT)

tracker-ack:
	$(call checks_run,tracker-ack,RTL,wls_tracker_ack,tracker,\
		$(TRACKER_BENCH) $(TRACKER_RTL) $(TRACKER_GATE))
	@grep '^tracker: ' $(TRACKER_OUT)/tracker-ack/sim.log

# The bench must stop in the transfer-cycle case on a copy that also requires the segment
# to be sent in the cycle the acknowledgment arrives, a register earlier than the check
TRACKER_BROKEN := $(TRACKER_OUT)/broken/wls_tracker.sv
TRACKER_FAULT  := 'logic  *ack_release;' 'ack_held <= ack_data\[17:0\];' '(entry_state\[ack_id\] == SENT)'
TRACKER_EDIT   := -e 's/logic  *ack_release;/logic ack_release, ack_arrived_sent;/' \
	-e 's/ack_held <= ack_data\[17:0\];/& ack_arrived_sent <= (entry_state[ack_data[4:0]] == SENT);/' \
	-e 's/(entry_state\[ack_id\] == SENT)/& \&\& ack_arrived_sent/'

tracker-ack-broken:
	mkdir -p $(dir $(TRACKER_BROKEN))
	for pattern in $(TRACKER_FAULT); do \
	  test "$$(grep -c "$$pattern" $(TRACKER_RTL))" = 1 \
	    || { echo "tracker-ack-broken: '$$pattern' not found once in $(TRACKER_RTL)"; exit 1; }; \
	done
	sed $(TRACKER_EDIT) $(TRACKER_RTL) > $(TRACKER_BROKEN)
	test "$$(grep -c ack_arrived_sent $(TRACKER_BROKEN))" = 3 \
		|| { echo "tracker-ack-broken: edit not applied to $(TRACKER_BROKEN)"; exit 1; }
	printf '%s\n' $(abspath $(TRACKER_BENCH) $(TRACKER_BROKEN) $(TRACKER_GATE)) > $(TRACKER_OUT)/broken/files.f
	if $(call RUN_SIM_RTL,$(TRACKER_OUT)/broken/files.f,wls_tracker_ack,$(TRACKER_OUT)/broken/sim.log); then \
	  echo "tracker-ack-broken: the bench passed the broken copy"; exit 1; fi
	grep -m1 'tracker: acknowledgment in the transfer cycle: ' $(TRACKER_OUT)/broken/sim.log \
		|| { tail -12 $(TRACKER_OUT)/broken/sim.log; echo "tracker-ack-broken: FAIL, no transfer-cycle error in $(TRACKER_OUT)/broken/sim.log"; exit 1; }
	@echo "tracker-ack-broken: PASS, the bench stopped on the broken copy"
