# the split derivative's spare-cell base sdm_slice_split_spare: the split derivative's netlist, floorplan, grid and
# clock plan, with clusters of spare cells placed at the floorplan. The flow's own stage scripts build it under
# build/spare.

SPARE_OUT = build/spare
SPARE_NETLIST = $(SPLIT_NETLIST)
SPARE_SYNTH = split-synth
SPARE_DESIGN = $(SPLIT_DESIGN)
SPARE_RTL = $(SPLIT_RTL)
SPARE_KIT = $(SPLIT_KIT)
SPARE_BUMP_SHIFT = $(SPLIT_BUMP_SHIFT)

# clusters on a 20 um grid, so that every row site is within 20 um of one (Physical design, section Spare cells)
SPARE_GRID = 20
SPARE_SETTINGS = FLOW_OUT=$(SPARE_OUT) FLOW_NETLIST=$(SPARE_NETLIST) FLOW_DELAY_LINE=banks $(SPARE_KIT) \
  FLOW_BUMP_SHIFT="$(SPARE_BUMP_SHIFT)" FLOW_PDN_BANK_M5="$(SPLIT_PDN_BANK_M5)" FLOW_CLOCK_SKEW=$(SPLIT_CLOCK_SKEW) \
  FLOW_PDN_M7="$(SPLIT_PDN_M7)" FLOW_PDN_M8_M9="$(SPLIT_PDN_M8_M9)" FLOW_PDN_MACRO_M5="$(SPLIT_PDN_MACRO_M5)" \
  FLOW_PDN_TABLE_M6="$(SPLIT_PDN_TABLE_M6)" FLOW_SPARES=$(SPARE_GRID) \
  FLOW_FLOORPLAN_CASES="tests/cases/floorplan_split tests/cases/floorplan_spare"
SPARE_SOURCES = signoff/spare.toml
SPARE_CONFIG = signoff/sdm_slice_split_spare.toml
SPARE_SIGNOFF_NEEDS = place

$(eval $(call variant_rules,spare,SPARE))

# the spare cells of a routed layout, their free and used pins, and the layers of their tie nets; another level's
# layout is read with SPARE_LIST_DEF and SPARE_LIST_CLUSTERS
.PHONY: spare-list spare-list-faults
SPARE_LIST_DEF ?= $(SPARE_OUT)/eco.def
SPARE_LIST_CLUSTERS ?= $(SPARE_OUT)/spares.txt
SPARE_LIST = $(PYTHON) scripts/spare_list.py --spares $(SPARE_LIST_CLUSTERS) --lef $(FLOW_CELL_LEFS)

spare-list:
	@test -f $(SPARE_LIST_DEF) || { echo "spare-list: no routed DEF $(SPARE_LIST_DEF)"; exit 1; }
	$(SPARE_LIST) --def $(SPARE_LIST_DEF)

# the list must fail on a tie net that the router took down to M1: a stub is added at the first M1 via of one net
SPARE_LIST_FAULTS = $(SPARE_OUT)/spare_list_faults
spare-list-faults:
	@test -f $(SPARE_LIST_DEF) || { echo "spare-list-faults: no routed DEF $(SPARE_LIST_DEF)"; exit 1; }
	@mkdir -p $(SPARE_LIST_FAULTS)
	awk '/^    - spare_c05_low /{net = 1} {print} net && !done && /^ *NEW M1 \( [0-9]+ [0-9]+ \) VIA12$$/ \
	  {print "      NEW M1 ( " $$4 " " $$5 " ) ( " ($$4 + 216) " * )"; done = 1} net && /;$$/{net = 0}' \
	  $(SPARE_LIST_DEF) > $(SPARE_LIST_FAULTS)/m1_tie.def
	@grep -q "NEW M1 ( [0-9]* [0-9]* ) ( [0-9]* \* )" $(SPARE_LIST_FAULTS)/m1_tie.def || \
	  { echo "spare-list-faults: no M1 via on spare_c05_low to put the stub at"; exit 1; }
	@if $(SPARE_LIST) --def $(SPARE_LIST_FAULTS)/m1_tie.def > $(SPARE_LIST_FAULTS)/m1_tie.txt; then \
	  echo "spare-list-faults: the list passed a tie net with an M1 wire"; exit 1; fi
	@grep "^FAIL\|^spare-list:" $(SPARE_LIST_FAULTS)/m1_tie.txt
	@grep -q "^FAIL spare_c05_low has wiring on M1" $(SPARE_LIST_FAULTS)/m1_tie.txt || \
	  { echo "spare-list-faults: the list failed, but not on spare_c05_low's M1 wire"; exit 1; }
	@echo "spare-list-faults: the list failed on the M1 wire of spare_c05_low"

# the run record's picture of the base's routed layout
runs/spare_layout.png: $(SPARE_OUT)/eco.png
	convert $< -resize 1000x -colors 64 -depth 8 -strip $@
