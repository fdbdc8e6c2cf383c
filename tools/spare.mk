# the metal-only change's netlist against the synthesis of the trial's rtl, which
# spare-trial-equivalence-synthesis proves equal to that rtl. the two netlists share every register name
# but a spare flop that the change takes, which the comparison's copy names after the register it holds,
# so the check runs without stage hints
SPARE_CHANGE_EQ_DIR = $(shell mkdir -p $(SPARE_BUILD) && readlink -f $(SPARE_BUILD))/equivalence_change
SPARE_TRIAL_SYNTH_NETLIST = $(SPARE_BUILD)/trial/synth/$(TOP).v
SPARE_TRIAL_RTL_FILES = $(subst build/spare/,$(SPARE_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("spare/trial/design.json"))["files"]))'))

.PHONY: spare-change-equivalence

spare-change-equivalence:
	test -f $(SPARE_TRIAL_SYNTH_NETLIST)
	test -f $(SPARE_CHANGE_FLOW)/final.v
	rm -rf $(SPARE_CHANGE_EQ_DIR)
	mkdir -p $(SPARE_CHANGE_EQ_DIR)/in $(SPARE_CHANGE_EQ_DIR)/boxes
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --threads $(TOOL_THREADS) --remove-port scan_out \
	  -o $(SPARE_CHANGE_EQ_DIR)/boxes/ref.v $(SPARE_TRIAL_RTL_FILES) > $(SPARE_CHANGE_EQ_DIR)/ref.log 2>&1 \
	  || { tail -30 $(SPARE_CHANGE_EQ_DIR)/ref.log; exit 1; }
	cp $(SPARE_CHANGE_EQ_DIR)/boxes/ref.v.boxes $(SPARE_CHANGE_EQ_DIR)/in/ref.v.boxes
	python3 tools/remove_ports.py $(SPARE_TRIAL_SYNTH_NETLIST) $(SPARE_CHANGE_EQ_DIR)/in/ref.v scan_out
	python3 scripts/rename_instances.py --summary $(SPARE_CHANGE_FLOW)/reports/change.json --netlist $(SPARE_CHANGE_FLOW)/final.v \
	  --output $(SPARE_CHANGE_EQ_DIR)/named.v
	python3 tools/remove_ports.py $(SPARE_CHANGE_EQ_DIR)/named.v $(SPARE_CHANGE_EQ_DIR)/in/netlist.v scan_out
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(TOOL_THREADS)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	  -e "s|@CONSTANTS@|{scan_en: 0}|" -e "/^hints:/d" tools/eqcheck.job > $(SPARE_CHANGE_EQ_DIR)/job.yaml
	cd $(SPARE_CHANGE_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -v 'search is at work' eqcheck.log | tail -20; exit $$status
