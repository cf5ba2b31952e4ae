# RELEASE RTL AGAINST RELEASE 1.3.1
# The netlist that synthesis makes of the working RTL at the default DELAY_DEPTH of 512 is
# proved equal to the RTL of release 1.3.1, read from its own design.json, with the same job
# as make equiv. The files of EQUIV_RELEASE_OVERLAY are taken from the working tree into the
# golden copy first. make equiv proves that netlist equal to the working RTL, so the two
# proofs together tie the working RTL to that of release 1.3.1 with those files. Only exit 0
# passes.
.PHONY: equiv_release_rtl

EQUIV_RELEASE_GOLDEN ?= 1fb057c
EQUIV_RELEASE_SOURCE = $(EQUIV_DIR)/equiv_release/golden
EQUIV_RELEASE_OVERLAY ?=

equiv_release_rtl: $(NETLIST)
	git rev-parse --verify --quiet "$(EQUIV_RELEASE_GOLDEN)^{commit}" > /dev/null \
	  || { echo "equiv_release_rtl: commit $(EQUIV_RELEASE_GOLDEN) is not in the git history"; exit 1; }
	test "$(DESIGN)" = gonzales_fsc || { echo "equiv_release_rtl: the release top only"; exit 1; }
	test -d $(EQUIV_DIR)/stages
	rm -rf $(EQUIV_DIR)/equiv_release
	mkdir -p $(EQUIV_RELEASE_SOURCE)
	git archive $(EQUIV_RELEASE_GOLDEN) rtl design.json | tar -x -C $(EQUIV_RELEASE_SOURCE)
	$(foreach file,$(EQUIV_RELEASE_OVERLAY),cp $(file) $(EQUIV_RELEASE_SOURCE)/$(file) &&) true
	cd $(EQUIV_RELEASE_SOURCE) && $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_EQUIV)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/equiv_release/ref.findings -o $(EQUIV_DIR)/equiv_release/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(EQUIV_DIR)/equiv_release/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/equiv_release/ref.log; exit 1; }
	tclsh tools/remove_port.tcl $(NETLIST) $(EQUIV_DIR)/equiv_release/net.v scan_out
	sed -e "s|equiv/|equiv_release/|g; s|@TOP@|$(DESIGN)|; s|@LIBERTY@|$(foreach lib,$(LIBERTY_EQUIV),'$(lib)',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/equiv_release/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config equiv_release/job.yaml > equiv_release/run.log 2>&1; \
	  status=$$?; grep -h Verdict equiv_release/run.log | tail -1 | sed 's/^\(\[[^]]*\] \)*//'; \
	  if [ $$status -ne 0 ]; then tail -12 equiv_release/run.log; echo "equiv_release_rtl: exit $$status on $(NETLIST)"; exit 1; fi
	@echo "equiv_release_rtl: $(NETLIST) of the working RTL equals the RTL of $(EQUIV_RELEASE_GOLDEN)$(if $(EQUIV_RELEASE_OVERLAY), with the working $(EQUIV_RELEASE_OVERLAY))"
