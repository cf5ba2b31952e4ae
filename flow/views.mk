# Included by flow/backend.mk, which sets VIEWS_DIR.

.PHONY: check_abstract

# ABSTRACT
# The abstract must leave the notch free on every layer and M8 and M9 over the
# whole block, and still block every shape of the routed layout.
check_abstract:
	test -s $(VIEWS_DIR)/$(DESIGN).lef
	test -s $(BUILD_DIR)/final.def
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(BUILD_DIR)/final.def --free-layers M8 M9
