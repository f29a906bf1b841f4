BUILD ?= ../build/model
RUMUR_FLAGS = --threads 4
CFLAGS = -O2 -mcx16
TIME_LIMIT = 300

.PHONY: all messages pipeline seeded rumur

all: messages pipeline

rumur:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $@

# CHECK ONE MODEL
# A run passes only when the verifier exits 0, reports no error and reaches every cover.
define check
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(2)
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'states, .* rules fired|hit [0-9]+ times' $(BUILD)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1): verifier exit $$status (124 is the time limit)"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$(1).log || { echo "$(1): no pass line"; exit 1; }; \
	if grep -q 'hit 0 times' $(BUILD)/$(1).log; then echo "$(1): a cover was never reached"; exit 1; fi
endef

messages: rumur | $(BUILD)
	$(call check,messages,messages.m)

pipeline: rumur | $(BUILD)
	$(call check,pipeline,pipeline.m)

# SEEDED FAULTS
# Each copy carries one fault and must fail with its own message.
define expect_failure
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "$(1): expected a failure, verifier exit $$status"; exit 1; fi; \
	grep -q '$(2)' $(BUILD)/$(1).log || { echo "$(1): failed for another reason"; exit 1; }; \
	echo "$(1): caught ($(2))"
endef

seeded: rumur | $(BUILD)
	sed -e '/^  if op.kind = CLOSE then$$/{N;N;/keyed := true/d;}' \
	    -e 's/^    n.flag\[op.entry\].valid := true;$$/&\n    n.flag[op.entry].keyed := true;/' \
	    pipeline.m > $(BUILD)/late_key.m
	$(call expect_failure,late_key,B of a closed epoch reaches the acknowledge count)
	sed -e 's/^    if st.fwd_valid then$$/    if false then/' pipeline.m > $(BUILD)/no_forward.m
	$(call expect_failure,no_forward,close finds another epoch in the acknowledge table)
	sed -e '/!behind_close(tag\[p\]\[t\].stream/d' messages.m > $(BUILD)/slow_close.m
	$(call expect_failure,slow_close,B response of an epoch that is neither open nor parked)
	sed -e '/^    close_epoch(waiting\[0\]);$$/d' -e '/^    park(waiting\[0\]);$$/d' \
	    -e 's/^  announced\[s\] := announced\[s\] + 1;$$/  close_epoch(waiting[waiting_len]);\n  park(waiting[waiting_len]);\n&/' \
	    messages.m > $(BUILD)/close_at_aw.m
	$(call expect_failure,close_at_aw,flag leaves before an earlier bulk write of its stream has its B)
	sed -e '/^  & (entry\[f\].after -> entry\[entry\[f\].predecessor\].state = HELD)$$/d' \
	    messages.m > $(BUILD)/early_select.m
	$(call expect_failure,early_select,liveness property)
	sed -e 's/^        n.flag\[f\].awvalid := !n.flag\[f\].after;$$/        n.flag[f].awvalid := !(n.flag[f].after \& st.flag[n.flag[f].predecessor].phase = OFFERED);/' \
	    pipeline.m > $(BUILD)/early_awvalid.m
	$(call expect_failure,early_awvalid,flag-class writes of a stream leave out of arrival order)
