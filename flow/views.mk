# Included by flow/backend.mk, which sets VIEWS_DIR.

.PHONY: check_abstract

# ABSTRACT
# The abstract must leave the notch free on every layer and M8 and M9 over the
# whole block, and still block every shape of the routed layout.
check_abstract:
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	test -s $(BUILD_DIR)/final.def
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(BUILD_DIR)/final.def --free-layers M8 M9

# HAND-OFF CONSTRAINTS
# Each mode and corner's hand-off SDC must be free of the sign-off's Tcl procedures, load in
# OpenROAD's sta with that corner's Liberty, the routed netlist and its SPEF without a
# message, and give there the worst setup and hold slack of its own views session.
# HANDOFF_SDC_DIR can point at other constraints of the same names.
.PHONY: check_handoff_sdc
STA := sta
HANDOFF_SDC_DIR ?= $(VIEWS_DIR)

check_handoff_sdc:
	test -s $(BUILD_DIR)/final.v
	test -s $(BUILD_DIR)/final.spef
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    if [ $$mode = func ]; then view=$$corner; else view=shift_$$corner; fi; \
	    name=$(DESIGN)_$${mode}_$$corner; \
	    test -s $(HANDOFF_SDC_DIR)/$$name.sdc || { echo "check_handoff_sdc: $(HANDOFF_SDC_DIR)/$$name.sdc is missing"; exit 1; }; \
	    rm -f $(BUILD_DIR)/reports/handoff_sdc_$$name.txt; \
	    SDC=$(HANDOFF_SDC_DIR)/$$name.sdc CORNER=$$corner NETLIST=$(BUILD_DIR)/final.v SPEF=$(BUILD_DIR)/final.spef \
	      VIEW_LOG=$(BUILD_DIR)/logs/11_views_$$view.log REPORT=$(BUILD_DIR)/reports/handoff_sdc_$$name.txt \
	      $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(BUILD_DIR)/logs/check_handoff_sdc_$$name.log 2>&1 \
	      || { tail -20 $(BUILD_DIR)/logs/check_handoff_sdc_$$name.log; exit 1; }; \
	    cat $(BUILD_DIR)/reports/handoff_sdc_$$name.txt; \
	  done; \
	done
