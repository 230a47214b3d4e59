# Murphi models of the credit protocol and the tracker pipeline.
# Needs rumur (Debian package rumur) and a C compiler, and runs outside CI.

MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
# The fence runs took 259 and 254 s at three threads, most of it in the single-threaded
# liveness proof, so the limit leaves them room on a slower or busier machine.
MODEL_TIMEOUT ?= 600
MODEL_CFLAGS ?= -O2 -mcx16 -pthread

# CONFIGURATIONS
# Each run sets some constants of its model. A run expected to fail names the
# error that it must end with.
MODEL_RUNS := protocol_long protocol_short protocol_flows protocol_fence protocol_fence_low_limit \
              protocol_fence_flows pipeline protocol_unclamped protocol_tag_first protocol_no_margin \
              protocol_fence_no_credit protocol_fence_no_wait protocol_fence_ungated pipeline_b_blind

protocol_long_MODEL := protocol
protocol_long_SET := PIPE_DEPTH=3 LOOKUP_DEPTH=3
protocol_long_EXPECT := pass

protocol_short_MODEL := protocol
protocol_short_SET := PIPE_DEPTH=1 LOOKUP_DEPTH=2
protocol_short_EXPECT := pass

protocol_flows_MODEL := protocol
protocol_flows_SET := PIPE_DEPTH=1 LOOKUP_DEPTH=2 FLOWS=2 DRAIN_CHECK=0
protocol_flows_EXPECT := pass

# A fenced admission must leave BUFFER - reserved - L >= R + FENCE_ROOM (1 + 8
# here) while a packet of its flow is queued, so 11 places is the smallest
# buffer, and two queues of six keep a place for every credited hairpin. The
# room does not depend on promised, so the fence can go up at every LIMIT. Each
# LIMIT takes about four minutes, mostly in the liveness proof, so only the two
# ends of the range are run.
FENCE_SIZES := PIPE_DEPTH=1 LOOKUP_DEPTH=2 BUFFER=11 SLOTS=6

protocol_fence_MODEL := protocol
protocol_fence_SET := $(FENCE_SIZES) LIMIT_LOW=8 FENCE=1
protocol_fence_EXPECT := pass

protocol_fence_low_limit_MODEL := protocol
protocol_fence_low_limit_SET := $(FENCE_SIZES) LIMIT_LOW=4 LIMIT_HIGH=4 FENCE=1
protocol_fence_low_limit_EXPECT := pass

# The other held admissions matter only with a second flow, which the sizes
# above cannot afford. With one-segment packets R is 0, FENCE_ROOM is 5 and 7
# places is the smallest buffer for a fence.
FENCE_FLOW_SIZES := MAXLEN=1 HOLDBACK=0 PIPE_DEPTH=1 LOOKUP_DEPTH=1 BUFFER=7 SLOTS=4 \
                    FLOWS=2 LIMIT_LOW=2 LIMIT_HIGH=2 DRAIN_CHECK=0

protocol_fence_flows_MODEL := protocol
protocol_fence_flows_SET := $(FENCE_FLOW_SIZES) FENCE=1
protocol_fence_flows_EXPECT := pass

pipeline_MODEL := pipeline
pipeline_SET :=
pipeline_EXPECT := pass

protocol_unclamped_MODEL := protocol
protocol_unclamped_SET := PIPE_DEPTH=1 LOOKUP_DEPTH=1
protocol_unclamped_EXPECT := never waits for a credit

protocol_tag_first_MODEL := protocol
protocol_tag_first_SET := PIPE_DEPTH=3 LOOKUP_DEPTH=3 TAG_BEFORE_ROOM=1
protocol_tag_first_EXPECT := deadlock

protocol_no_margin_MODEL := protocol
protocol_no_margin_SET := PIPE_DEPTH=1 LOOKUP_DEPTH=2 CREDIT_MARGIN=0
protocol_no_margin_EXPECT := never waits for a credit

protocol_fence_no_credit_MODEL := protocol
protocol_fence_no_credit_SET := $(FENCE_SIZES) LIMIT_LOW=8 FENCE=1 FENCE_ROOM=0
protocol_fence_no_credit_EXPECT := deadlock

protocol_fence_no_wait_MODEL := protocol
protocol_fence_no_wait_SET := $(FENCE_SIZES) LIMIT_LOW=8 FENCE=1 FENCE_WAIT=0
protocol_fence_no_wait_EXPECT := per-flow order

protocol_fence_ungated_MODEL := protocol
protocol_fence_ungated_SET := $(FENCE_FLOW_SIZES) FENCE=1 FENCE_GATE=0
protocol_fence_ungated_EXPECT := deadlock

pipeline_b_blind_MODEL := pipeline
pipeline_b_blind_SET := B_SEES_A=0
pipeline_b_blind_EXPECT := bypass packet of a flow in the block

# RECIPE
define model_run
$(MODEL_BUILD)/$(1).log: murphi/$($(1)_MODEL).m murphi/model.mk
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp murphi/$($(1)_MODEL).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: [^;]*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "model: $(1) has no constant $$$$name"; exit 1; }; \
	done
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1; status=$$$$?; \
	echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" | tee $(MODEL_BUILD)/$(1).summary; \
	grep -E "states, .* rules fired|No error found|error\(s\) found|cover \"" $(MODEL_BUILD)/$(1).out | tee -a $(MODEL_BUILD)/$(1).summary; \
	if [ "$($(1)_EXPECT)" = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).out || { echo "$(1): FAILED"; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -A2 "error trace for the error" $(MODEL_BUILD)/$(1).out | grep -q "$($(1)_EXPECT)" \
	    || { echo "$(1): expected to fail with '$($(1)_EXPECT)' but did not"; exit 1; }; \
	  echo "$(1): failed as expected ($($(1)_EXPECT))"; \
	fi
	mv $(MODEL_BUILD)/$(1).summary $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@cat $^
