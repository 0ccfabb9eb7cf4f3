# STRICT ANTENNA DECK
# The kit's antenna deck gives a whole net the diode limit as soon as any
# diffusion sits on it, however high the metal that joins it. The copy made
# here counts a diffusion only on the layers at and above the one that joins
# it to the gate, and then takes the limit without a diode. It is written at
# run time from the installed kit, and each of its four edits must apply
# exactly once, or the target stops.
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_DECK = $(ANTENNA_DIR)/antenna_strict.drc
vre_channel_ANTENNA_GDS ?= $(call results,vre_channel)/6_final.gds
vre_top_ANTENNA_GDS ?= $(call final,vre_top)/6_final.gds

$(ANTENNA_DECK): $(KIT_ANTENNA_DECK)
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $< > $@.tmp
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '/"; do \
	  [ "$$(grep -c -F "$$edit" $@.tmp)" = 1 ] || { echo "FAIL deck: edit '$$edit' did not apply once"; exit 1; }; done
	mv $@.tmp $@

# Every marker fails, with no allowance on the ratio. A report that cannot
# be read, that names another cell or that lacks one of the deck's 31 rules
# fails too, so an unfinished run never passes.
define ANTENNA_REPORT
import sys
import xml.etree.ElementTree as tree

report, top_cell = sys.argv[1], sys.argv[2]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"FAIL parse: {error}")
    sys.exit(1)

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
rules = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
rules += [f"Ant.{kind}_{layer}" for layer in metals for kind in "be"]
rules += [f"Ant.{kind}_{layer}" for layer in vias for kind in "df"]
found = {name.strip("'") for name in (item.text for item in root.iter("name")) if name}
missing = [rule for rule in rules if rule not in found]
failed = False
if root.findtext("top-cell") != top_cell:
    print(f"FAIL parse: report is for cell {root.findtext('top-cell')}, not {top_cell}")
    failed = True
if missing or root.find("items") is None:
    print(f"FAIL parse: rules missing from the report: {' '.join(missing) or 'items'}")
    failed = True

markers = root.find("items") if root.find("items") is not None else []
for marker in markers:
    rule = (marker.findtext("category") or "").strip("'")
    shape, ratios = "", {}
    for value in marker.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            shape = text.split(":", 1)[1].strip().strip("()").split(";")[0]
        elif text.startswith("[#") and "float:" in text:
            ratios[text[2:text.index("]")]] = float(text.split("float:")[1])
    cumulative = max((ratio for name, ratio in ratios.items() if name.startswith("sum_")), default=None)
    figure = f" cumulative ratio {cumulative:.1f}" if cumulative is not None else ""
    print(f"FAIL {rule}:{figure} at gate ({shape})")
    failed = True

if failed:
    print(f"FAIL antenna_strict: {len(markers)} markers in {report}")
    sys.exit(1)
print(f"PASS antenna_strict: no marker in {len(rules)} rules on {top_cell}")
endef
export ANTENNA_REPORT

.PHONY: vre_channel-check-antenna-strict vre_top-check-antenna-strict test-antenna-strict

# About 5 minutes on the partition and 30 on the top, on one thread each.
vre_channel-check-antenna-strict vre_top-check-antenna-strict: %-check-antenna-strict: $(ANTENNA_DECK)
	[ -s $($*_ANTENNA_GDS) ] || { echo "FAIL antenna_strict: $($*_ANTENNA_GDS) is missing or empty"; exit 1; }
	mkdir -p $(ANTENNA_DIR)/$*
	rm -f $(ANTENNA_DIR)/$*/antenna_strict.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$($*_ANTENNA_GDS) -rd topcell=$* -rd threads=$(ANTENNA_THREADS) \
	  -rd report=$(abspath $(ANTENNA_DIR))/$*/antenna_strict.lyrdb > $(ANTENNA_DIR)/$*/antenna_strict.log 2>&1 \
	  || { echo "FAIL antenna_strict: the deck stopped, see $(ANTENNA_DIR)/$*/antenna_strict.log"; exit 1; }
	! grep -q "ERROR" $(ANTENNA_DIR)/$*/antenna_strict.log \
	  || { echo "FAIL antenna_strict: the deck reported an error, see $(ANTENNA_DIR)/$*/antenna_strict.log"; exit 1; }
	python3 -c "$$ANTENNA_REPORT" $(ANTENNA_DIR)/$*/antenna_strict.lyrdb $*

# CHECK ON BAD INPUTS
# The target must fail on a deck that its edits do not fit, on an input
# that is not a layout, on a report with markers, on a cut-off report and on
# a report of another cell.
ANTENNA_TESTS = $(ANTENNA_DIR)/tests
antenna_make = $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST))

test-antenna-strict:
	mkdir -p $(ANTENNA_TESTS)
	$(call expect_failure,$(antenna_make) ANTENNA_DIR=$(ANTENNA_TESTS)/deck \
	  KIT_ANTENNA_DECK=tests/cases/antenna_deck_unknown.drc $(ANTENNA_TESTS)/deck/antenna_strict.drc,\
	  $(ANTENNA_TESTS)/deck.log,antenna deck,deck)
	$(call expect_failure,$(antenna_make) ANTENNA_DIR=$(ANTENNA_TESTS)/run ANTENNA_THREADS=1 \
	  vre_channel_ANTENNA_GDS=tests/cases/antenna_not_layout.txt vre_channel-check-antenna-strict,\
	  $(ANTENNA_TESTS)/run.log,antenna run,antenna_strict)
	$(call expect_failure,python3 -c "$$ANTENNA_REPORT" tests/cases/antenna_markers.lyrdb vre_top,\
	  $(ANTENNA_TESTS)/markers.log,antenna report,Ant.b_Metal3 Ant.b_TopMetal2 antenna_strict)
	$(call expect_failure,python3 -c "$$ANTENNA_REPORT" tests/cases/antenna_cut_off.lyrdb vre_top,\
	  $(ANTENNA_TESTS)/cut_off.log,antenna report,parse)
	$(call expect_failure,python3 -c "$$ANTENNA_REPORT" tests/cases/antenna_markers.lyrdb vre_channel,\
	  $(ANTENNA_TESTS)/other_cell.log,antenna report,parse)
	echo "the strict antenna check failed on each bad input"
