BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
LDLIBS := -lpthread

RUMUR_FLAGS := --deadlock-detection stuck

# The second protocol size has one entry and one image of two chunks, so an
# entry is reused and an image can be torn by a generation mismatch.
REUSE_SIZE := -e 's/^  SLOTS: .*/  SLOTS: 1;/' \
              -e 's/^  CHUNKS_PER_SLOT: .*/  CHUNKS_PER_SLOT: 2;/' \
              -e 's/^  DEPTH: .*/  DEPTH: 1;/'

MODELS := chunk_protocol chunk_protocol_reuse directory_pipeline

.PHONY: all clean check_rumur FORCE
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

check_rumur:
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/chunk_protocol.m: chunk_protocol.m | $(BUILD)
	cp $< $@

$(BUILD)/chunk_protocol_reuse.m: chunk_protocol.m | $(BUILD)
	sed $(REUSE_SIZE) $< > $@

$(BUILD)/directory_pipeline.m: directory_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m | check_rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS) || $(CC) $(CFLAGS) -o $@ $< $(LDLIBS) -latomic

# The verifier exits non-zero on an error, and the summary line is checked
# too so that a run cut short does not pass.
$(BUILD)/%.log: $(BUILD)/% FORCE
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -A2 "State Space Explored" $@ | tail -n 1

FORCE:

clean:
	rm -rf $(BUILD)
