BUILD ?= ../build/murphi
THREADS ?= 4
LIMIT ?= 300

RUMUR = rumur --quiet --threads $(THREADS) --scalarset-schedules off --pack-state off --set-capacity 4000000000
CFLAGS = -O2 -mcx16

# message.m runs twice: at full size without invalidation, and with invalidation and the
# liveness check at two entries and two waiter slots
INVALIDATION_SIZE = -e 's/^  ENTRY_COUNT: 3;/  ENTRY_COUNT: 2;/' -e 's/^  SLOT_COUNT: 4;/  SLOT_COUNT: 2;/' \
  -e 's/^  DRAIN_DEPTH: 3;/  DRAIN_DEPTH: 2;/' -e 's/^  INVALIDATION: 0;/  INVALIDATION: 1;/' \
  -e 's/^  CHECK_LIVENESS: 0;/  CHECK_LIVENESS: 1;/'

MODELS = message message_invalidation pipeline

.PHONY: all model unfixed rumur clean
.SECONDARY:
all model: $(MODELS:%=$(BUILD)/%.pass)

rumur:
	@command -v rumur >/dev/null || apt-get install -y rumur

$(BUILD)/message.m: message.m | $(BUILD)
	cp $< $@

$(BUILD)/message_invalidation.m: message.m | $(BUILD)
	sed $(INVALIDATION_SIZE) $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out or any error, deadlock included, fails the target
$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log && grep -E "^\s+[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$*.log
	touch $@

# each unfixed variant must fail: a switch set to 0, or a constant set to the value given
UNFIXED = message:DRAIN_BEFORE_READ message:ADMIT_BY_DRAIN_QUEUE message:KEEP_CONTINUATION_SLOTS \
  message:FLAG_SURVIVORS pipeline:LOOKUP_AFTER_WRITE pipeline:KEEP_CONTINUATION_SLOTS pipeline:RETURN_EDGES=4 \
  pipeline:FLAG_SURVIVORS pipeline:DETACH_AT_JOIN

unfixed: | $(BUILD) rumur
	@for item in $(UNFIXED); do \
	  model=$${item%%:*}; setting=$${item#*:}; switch=$${setting%%=*}; value=0; \
	  case $$setting in *=*) value=$${setting#*=};; esac; name=$(BUILD)/unfixed_$${model}_$$switch; \
	  grep -q "^  $$switch: [0-9]*;" $$model.m || { echo "$$model: no constant $$switch"; exit 1; }; \
	  sed "s/^  $$switch: [0-9]*;/  $$switch: $$value;/" $$model.m > $$name.m; \
	  $(RUMUR) --output $$name.c $$name.m && $(CC) $(CFLAGS) -o $$name.verifier $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name.verifier > $$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$model $$switch $$value: timed out"; exit 1; fi; \
	  grep -q "error trace for the error" $$name.log || { echo "$$model $$switch $$value: no error found"; exit 1; }; \
	  echo "$$model $$switch $$value:"; grep -A2 "error trace for the error" $$name.log | tail -1; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
