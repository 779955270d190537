BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300

RUMUR := rumur
RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuttering --colour off --quiet
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all check-loose check-witness check-faults clean
.SECONDARY:

# a run passes only if the checker exits 0 and reports its whole state space clean
define expect_pass
	@echo "running $(1)"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1).checker > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
		sed -n '/error trace/,$$p' $(BUILD)/$(1).log | grep -v Undefined | head -n 300; \
		echo "$(1): FAILED (exit $$status, see $(BUILD)/$(1).log)"; \
		exit 1; \
	fi; \
	echo "$(1): no error, $$(grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

# a fault variant passes only if the checker stops with the named error
define expect_error
	@echo "running $(1)"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1).checker > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(2)' $(BUILD)/$(1).log; then \
		echo "$(1): FAILED, expected the error \"$(2)\" (exit $$status)"; \
		exit 1; \
	fi; \
	sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$(1).log | grep -v Undefined; \
	echo "$(1): fails as expected with \"$(2)\""
endef

define set_constant
	sed -i 's/^  $(1): .*;/  $(1): $(2);/' $@.tmp
	grep -q '^  $(1): $(2);' $@.tmp
endef

all: $(BUILD)/strip_ownership.checker $(BUILD)/scatter_lane.checker
	$(call expect_pass,strip_ownership)
	$(call expect_pass,scatter_lane)

check-loose: $(BUILD)/scatter_lane_loose.checker
	$(call expect_error,scatter_lane_loose,event not written within 7 cycles of acceptance)

check-witness: $(BUILD)/scatter_lane_cover.checker $(BUILD)/scatter_lane_short_queue.checker
	$(call expect_error,scatter_lane_cover,no event is written 7 cycles after acceptance)
	$(call expect_error,scatter_lane_short_queue,wait queue overflow)

check-faults: check-loose \
		$(BUILD)/strip_ownership_stale_ready.checker \
		$(BUILD)/strip_ownership_early_handover.checker \
		$(BUILD)/strip_ownership_any_order.checker \
		$(BUILD)/scatter_lane_no_buffer_compare.checker \
		$(BUILD)/scatter_lane_read_beside_write.checker
	$(call expect_error,strip_ownership_stale_ready,beat accepted into a buffer the scatter does not own)
	$(call expect_error,strip_ownership_early_handover,strip handed over with events missing)
	$(call expect_error,strip_ownership_any_order,strip read out of close order)
	$(call expect_error,scatter_lane_no_buffer_compare,write-back does not build on the last write of its word)
	$(call expect_error,scatter_lane_read_beside_write,write-back does not build on the last write of its word)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# fault variants, each a copy with a constant changed
$(BUILD)/scatter_lane_loose.m: scatter_lane.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,admit_limit,3)
	$(call set_constant,queue_depth,4)
	mv $@.tmp $@

$(BUILD)/scatter_lane_cover.m: scatter_lane.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,cover_write_bound,true)
	mv $@.tmp $@

$(BUILD)/scatter_lane_short_queue.m: scatter_lane.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,queue_depth,2)
	mv $@.tmp $@

$(BUILD)/scatter_lane_no_buffer_compare.m: scatter_lane.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,forward_compares_buffer,false)
	mv $@.tmp $@

$(BUILD)/scatter_lane_read_beside_write.m: scatter_lane.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,forward_from_write_pins,false)
	mv $@.tmp $@

$(BUILD)/strip_ownership_stale_ready.m: strip_ownership.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,ready_sees_marker,false)
	mv $@.tmp $@

$(BUILD)/strip_ownership_early_handover.m: strip_ownership.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,handover_waits_for_lanes,false)
	mv $@.tmp $@

$(BUILD)/strip_ownership_any_order.m: strip_ownership.m | $(BUILD)
	cp $< $@.tmp
	$(call set_constant,handover_in_close_order,false)
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
