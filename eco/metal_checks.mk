# Release 1.3 checks on the fixed layout

.PHONY: check-vt-mix-metal check-vt-mix-metal-fault check-scan-shift-metal check-scan-shift-metal-fault \
	check-spares-metal check-spares-metal-fault check-clocks-metal check-clocks-metal-fault check-m7-fill-metal \
	check-m7-fill-metal-fault handoff-metal check-handoff-metal check-handoff-metal-fault check-lef-metal \
	check-lef-metal-fault

METAL_SIGNOFF_NAME = $(basename $(notdir $(METAL_SIGNOFF_CONFIG)))
METAL_PARASITICS = build/signoff/$(METAL_SIGNOFF_NAME)/parasitics
METAL_USED_SPARES = $(METAL_DIR)/spares_used.tsv

# Vt mix
check-vt-mix-metal: $(METAL_DEF)
	python3 scripts/vt_mix.py $(METAL_DEF) --max-slvt 28 --min-rvt 35

# The same limits on a layout with too much SLVT and too little RVT, which must fail on both (exit 1)
check-vt-mix-metal-fault:
	mkdir -p $(METAL_DIR)/vt_mix_fault
	status=0; python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.def --max-slvt 28 --min-rvt 35 \
		> $(METAL_DIR)/vt_mix_fault/run.log 2>&1 || status=$$?; grep 'FAIL' $(METAL_DIR)/vt_mix_fault/run.log; \
	test $$status -eq 1 && grep -q 'SLVT share .* is over 28%' $(METAL_DIR)/vt_mix_fault/run.log \
		&& grep -q 'RVT share .* is under 35%' $(METAL_DIR)/vt_mix_fault/run.log

# Scan shift, with the new flip-flops in the chain list where the fix put them
check-scan-shift-metal: $(METAL_DEF)
	@echo 'check-scan-shift-metal: $(METAL_CHAIN_INSERT) after $(METAL_CHAIN_AFTER) in $(METAL_CHAINS)'
	awk -F '\t' -v after='$(METAL_CHAIN_AFTER)' -v insert='$(METAL_CHAIN_INSERT)' \
		'BEGIN { count = split(insert, names, " ") } \
		$$4 == after { chain = $$1; position = $$3; next } \
		chain != "" && found < count && $$1 == chain && $$3 == position + found + 1 && $$4 == names[found + 1] { found++ } \
		END { printf "check-scan-shift-metal: %d of %d new flip-flops in place\n", found, count; exit found != count }' \
		$(METAL_CHAINS)
	python3 scripts/scan_shift.py --netlist $(METAL_NETLIST) --chains $(METAL_CHAINS) --work $(METAL_DIR)/scan_shift

# The fixed netlist with release 1.2's chain list, which lacks the new flip-flops, must fail on chain 7 (exit 1)
check-scan-shift-metal-fault: $(METAL_DEF)
	mkdir -p $(METAL_DIR)/scan_shift_fault
	status=0; python3 scripts/scan_shift.py --netlist $(METAL_NETLIST) --chains $(SCAN_CHAINS) \
		--work $(METAL_DIR)/scan_shift_fault 2>&1 | tee $(METAL_DIR)/scan_shift_fault/run.log || status=$$?; \
	test $$status -eq 1 && grep -q '^ *7  clk .*FAIL$$' $(METAL_DIR)/scan_shift_fault/run.log \
		&& grep -q '^scan_shift: 16 passed, 1 failed$$' $(METAL_DIR)/scan_shift_fault/run.log

# Spares against the plan and the recovered layout, where the used ones keep master and place but not connections
METAL_SPARES_DIR = $(METAL_DIR)/spares
check-spares-metal: $(METAL_DEF) $(ECO_DEF)
	mkdir -p $(METAL_SPARES_DIR)
	$(CHECK_SPARES) $(METAL_DEF) --reference $(ECO_DEF) --used $(METAL_USED_SPARES) --table $(METAL_SPARES_DIR)/fixed.tsv \
		--summary $(METAL_SPARES_DIR)/fixed.txt

# The same with a used spare moved by one site, a used spare resized, and an unused spare wired into a net of the
# fix, each of which must fail (exit 1)
check-spares-metal-fault: $(METAL_DEF) $(ECO_DEF)
	mkdir -p $(METAL_SPARES_DIR)_fault
	for change in moved master unlisted; do \
		python3 tests/cases/spare_used_changed.py $(METAL_DEF) $(METAL_USED_SPARES) $(METAL_SPARES_DIR)_fault/$$change.def \
			--change $$change; \
		status=0; $(CHECK_SPARES) $(METAL_SPARES_DIR)_fault/$$change.def --reference $(ECO_DEF) --used $(METAL_USED_SPARES) \
			--table $(METAL_SPARES_DIR)_fault/$$change.tsv > $(METAL_SPARES_DIR)_fault/$$change.log 2>&1 || status=$$?; \
		grep '^check_spares: census' $(METAL_SPARES_DIR)_fault/$$change.log; \
		test $$status -eq 1 || { echo "check-spares-metal-fault: $$change gave exit $$status, not 1"; exit 1; }; \
	done
	grep -q 'used spare spare_i[0-9]*_[a-z0-9]* is at' $(METAL_SPARES_DIR)_fault/moved.log
	grep -q 'here and ([0-9]* [0-9]*) [A-Z]* in $(ECO_DEF)' $(METAL_SPARES_DIR)_fault/moved.log
	grep -q 'used spare spare_i[0-9]*_[a-z0-9]* is [A-Za-z0-9]*x2_ASAP7_75t_R, the list has' $(METAL_SPARES_DIR)_fault/master.log
	grep -q 'spare_i[0-9]*_[a-z0-9]* pin [A-Z0-9]* is on [^,]*, the plan has spare_i[0-9]*_\(lo\|hi\)' \
		$(METAL_SPARES_DIR)_fault/unlisted.log

# Clock tree on the metal sign-off's extraction, with the leaf net that now also clocks the new flip-flops
METAL_CLOCK_NETS = clknet_leaf_140_clk
# Each timing session takes two threads
METAL_CLOCK_SESSIONS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
$(METAL_PARASITICS)/%.spef: $(METAL_SIGNOFF_STATUS)
	@test -s $@ || { echo "$@ is missing, so the metal sign-off has not extracted the fixed layout"; exit 1; }

check-clocks-metal: $(METAL_DEF) $(foreach corner,SS FF TT,$(METAL_PARASITICS)/$(corner).spef)
	scripts/clock_report.sh -p $(METAL_PARASITICS) -n '$(METAL_CLOCK_NETS)' -j $(METAL_CLOCK_SESSIONS) $(METAL_DEF) \
		$(METAL_DIR)/clock_report.txt
	@for net in $(METAL_CLOCK_NETS); do \
		count=$$(grep -c "^figures [A-Z]* [a-z]* net $$net " $(METAL_DIR)/clock_report.txt || true); \
		echo "check-clocks-metal: $$net reported in $$count of 6 corners and modes"; test "$$count" -eq 6; done

check-clocks-metal-fault: $(METAL_DEF) $(METAL_PARASITICS)/SS.spef
	mkdir -p $(METAL_DIR)/clock_report_fault
	python3 tests/cases/clock_slew_weak_buffer.py $(METAL_DEF) $(METAL_DIR)/clock_report_fault/final.def
	status=0; scripts/clock_report.sh -c SS -m func -p $(METAL_PARASITICS) -n '$(METAL_CLOCK_NETS)' \
		$(METAL_DIR)/clock_report_fault/final.def $(METAL_DIR)/clock_report_fault/clock_report.txt \
		> $(METAL_DIR)/clock_report_fault/run.log 2>&1 || status=$$?; \
	grep '^FAIL' $(METAL_DIR)/clock_report_fault/clock_report.txt; \
	test $$status -eq 1 && grep -q 'have a transition above the limit' $(METAL_DIR)/clock_report_fault/clock_report.txt

# Setup at SS with the M7 bands filled
METAL_M7_FILL_DIR = $(METAL_DIR)/m7_fill
METAL_M7_FILL_SPEF = $(METAL_M7_FILL_DIR)/filled.spef
$(METAL_M7_FILL_SPEF): $(METAL_DEF) $(ROUTED_DEF)
	mkdir -p $(METAL_M7_FILL_DIR)
	M7_FILL_ROUTED_DEF=$(ROUTED_DEF) M7_FILL_DEF=$(METAL_DEF) M7_FILL_WORK=$(METAL_M7_FILL_DIR) $(M7_FILL) 2>&1 \
		| tee $(METAL_M7_FILL_DIR)/run.log

check-m7-fill-metal: $(METAL_M7_FILL_SPEF)

check-m7-fill-metal-fault: $(METAL_DEF)
	mkdir -p $(METAL_M7_FILL_DIR)_fault
	status=0; M7_FILL_ROUTED_DEF=tests/cases/m7_fill_no_bands.def M7_FILL_DEF=$(METAL_DEF) M7_FILL_WORK=$(METAL_M7_FILL_DIR)_fault \
		$(M7_FILL) > $(METAL_M7_FILL_DIR)_fault/run.log 2>&1 || status=$$?; grep '^m7_filled_timing:' $(METAL_M7_FILL_DIR)_fault/run.log; \
	test $$status -eq 1 && grep -q 'no M7 obstruction' $(METAL_M7_FILL_DIR)_fault/run.log

# Views for the top from the fixed layout, by the same rules as release 1.2's
METAL_HANDOFF_DIR = $(METAL_DIR)/handoff
METAL_HANDOFF_WORK = $(METAL_HANDOFF_DIR)/work
$(eval $(call handoff_rules,$(METAL_HANDOFF_DIR),$(METAL_DEF),$(METAL_NETLIST),$(METAL_GDS),$(METAL_M7_FILL_SPEF)))

handoff-metal: $(call handoff_views,$(METAL_HANDOFF_DIR))

CHECK_HANDOFF_METAL = $(call check_handoff,$(METAL_DEF),$(METAL_HANDOFF_DIR))
check-handoff-metal: handoff-metal $(ROUTED_DEF)
	$(CHECK_HANDOFF_METAL) --lef $(METAL_HANDOFF_DIR)/$(DESIGN_NAME).lef --slow $(METAL_HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib \
		--fast $(METAL_HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib --work $(METAL_HANDOFF_WORK)/check

# The same with M7 blocked over the whole die and the corners swapped, which must fail on both (exit 1)
check-handoff-metal-fault: handoff-metal $(ROUTED_DEF)
	mkdir -p $(METAL_HANDOFF_WORK)/fault
	sed '/^  OBS/a\    LAYER M7 ;\n      RECT $(DIE_AREA) ;' $(METAL_HANDOFF_DIR)/$(DESIGN_NAME).lef \
		> $(METAL_HANDOFF_WORK)/fault/$(DESIGN_NAME).lef
	status=0; $(CHECK_HANDOFF_METAL) --lef $(METAL_HANDOFF_WORK)/fault/$(DESIGN_NAME).lef \
		--slow $(METAL_HANDOFF_DIR)/$(DESIGN_NAME)_FF.lib --fast $(METAL_HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib \
		--work $(METAL_HANDOFF_WORK)/fault > $(METAL_HANDOFF_WORK)/fault/check.log 2>&1 || status=$$?; \
	cat $(METAL_HANDOFF_WORK)/fault/check.log; \
	test $$status -eq 1 && grep -q 'enters the band' $(METAL_HANDOFF_WORK)/fault/check.log \
		&& grep -q 'is not below' $(METAL_HANDOFF_WORK)/fault/check.log

# Pins and obstructions of the new abstract against release 1.2's, where only the layers that the fix may
# change can differ. Release 1.2's abstract is read as it stands and never rebuilt here.
METAL_LEF_REFERENCE = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
COMPARE_LEF = python3 $(PROJECT_DIR)/scripts/compare_lef.py --cell $(DESIGN_NAME) --frozen $(METAL_SIGNOFF_CONFIG) \
	--reference $(METAL_LEF_REFERENCE)
check-lef-metal: $(METAL_HANDOFF_DIR)/$(DESIGN_NAME).lef
	$(COMPARE_LEF) --lef $< --report $(METAL_HANDOFF_WORK)/lef_changes.txt

# The same with an M7 obstruction added over the die, which must fail on a frozen layer (exit 1)
check-lef-metal-fault: $(METAL_HANDOFF_DIR)/$(DESIGN_NAME).lef
	mkdir -p $(METAL_HANDOFF_WORK)/lef_fault
	sed '/^  OBS/a\    LAYER M7 ;\n      RECT $(DIE_AREA) ;' $< > $(METAL_HANDOFF_WORK)/lef_fault/$(DESIGN_NAME).lef
	status=0; $(COMPARE_LEF) --lef $(METAL_HANDOFF_WORK)/lef_fault/$(DESIGN_NAME).lef \
		--report $(METAL_HANDOFF_WORK)/lef_fault/lef_changes.txt > $(METAL_HANDOFF_WORK)/lef_fault/run.log 2>&1 \
		|| status=$$?; grep 'FAIL' $(METAL_HANDOFF_WORK)/lef_fault/run.log; \
	test $$status -eq 1 && grep -q 'M7 obstructions differ' $(METAL_HANDOFF_WORK)/lef_fault/run.log

# Mask change list: the shapes that the fix adds and removes on each layer against release 1.2, which must leave
# every layer from V4 up as it was
MASK_CHANGES = python3 $(PROJECT_DIR)/scripts/mask_changes.py --base $(ECO_DEF) --lef $(METAL_LEFS) \
	--frozen V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
mask-changes: $(METAL_DEF) $(ECO_DEF)
	$(MASK_CHANGES) --fixed $(METAL_DEF) --out $(METAL_DIR)/mask_changes.txt

# The same with an M6 wire added to a net of the fix, which must fail on M6 (exit 1)
mask-changes-fault: $(METAL_DEF) $(ECO_DEF)
	mkdir -p $(METAL_DIR)/mask_changes_fault
	python3 tests/cases/mask_change_m6.py $(METAL_DEF) $(METAL_DIR)/mask_changes_fault/final.def
	status=0; $(MASK_CHANGES) --fixed $(METAL_DIR)/mask_changes_fault/final.def \
		--out $(METAL_DIR)/mask_changes_fault/mask_changes.txt > $(METAL_DIR)/mask_changes_fault/run.log 2>&1 || status=$$?; \
	tail -2 $(METAL_DIR)/mask_changes_fault/run.log; \
	test $$status -eq 1 && grep -q 'frozen layers changed: M6' $(METAL_DIR)/mask_changes_fault/run.log

.PHONY: mask-changes mask-changes-fault

# Share of the spares in the total power at SS, from each sign-off's table of instance power: release 1.2's
# recovered layout and the fixed layout
spare-power: $(ECO_SIGNOFF_STATUS)
	mkdir -p $(ECO_DIR)/spares
	python3 scripts/spare_power.py build/signoff/$(ECO_SIGNOFF_NAME)/power/instances.tsv \
		--report build/signoff/$(ECO_SIGNOFF_NAME)/report.json --out $(ECO_DIR)/spares/power.txt

spare-power-metal: $(METAL_SIGNOFF_STATUS)
	mkdir -p $(METAL_DIR)/spares
	python3 scripts/spare_power.py build/signoff/$(METAL_SIGNOFF_NAME)/power/instances.tsv --used $(METAL_USED_SPARES) \
		--report build/signoff/$(METAL_SIGNOFF_NAME)/report.json --out $(METAL_DIR)/spares/power.txt

# TT leakage of the fixed layout and of its spares
spare-leakage-metal: $(METAL_DEF)
	mkdir -p $(METAL_DIR)/spares
	FLOW_HOME=$(FLOW_HOME) SPARE_LEAKAGE_DEF=$(METAL_DEF) SPARE_LEAKAGE_SDC=$(SDC_FILE) \
	SPARE_LEAKAGE_REPORT=$(METAL_DIR)/spares/leakage.txt \
	openroad -exit -no_splash -no_init -threads 2 $(PROJECT_DIR)/scripts/spare_leakage.tcl 2>&1 | grep -v '^\[' \
		| tee $(METAL_DIR)/spares/leakage.log

.PHONY: spare-power spare-power-metal spare-leakage-metal

# Port margins of the fixed layout, for the integration notes, as for the recovered layout
METAL_PORT_MARGINS_DIR = $(METAL_DIR)/port_margins
METAL_PORT_MARGINS_RUNS = SS:func:$(METAL_PARASITICS)/SS.spef:ss_func SS:func:$(METAL_M7_FILL_SPEF):ss_func_filled \
	FF:func:$(METAL_PARASITICS)/FF.spef:ff_func FF:shift:$(METAL_PARASITICS)/FF.spef:ff_shift
port-margins-metal: $(METAL_DEF) $(METAL_SIGNOFF_STATUS) $(METAL_M7_FILL_SPEF)
	mkdir -p $(METAL_PORT_MARGINS_DIR)
	pids=(); for run in $(METAL_PORT_MARGINS_RUNS); do IFS=: read -r corner mode spef name <<< "$$run"; \
		PORT_CORNER=$$corner PORT_MODE=$$mode PORT_DEF=$(METAL_DEF) PORT_SPEF=$$spef \
		PORT_REPORT=$(METAL_PORT_MARGINS_DIR)/$$name.txt \
		$(OPENROAD_EXE) -no_splash -no_init -threads 2 -exit $(PROJECT_DIR)/scripts/port_margins.tcl \
		> $(METAL_PORT_MARGINS_DIR)/$$name.log 2>&1 & pids+=($$!); done; \
	status=0; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for run in $(METAL_PORT_MARGINS_RUNS); do IFS=: read -r corner mode spef name <<< "$$run"; \
		grep '^port_margins:.*FAIL' $(METAL_PORT_MARGINS_DIR)/$$name.log || true; \
		cat $(METAL_PORT_MARGINS_DIR)/$$name.txt || status=1; done; \
	exit $$status

.PHONY: port-margins-metal

# Layout picture of the fixed layout, with the island that the fix uses in red, and its small copy for the README
METAL_LAYOUT_IMAGE = $(METAL_DIR)/layout.png
$(METAL_LAYOUT_IMAGE): $(METAL_DEF)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(SYNTH_LEFS)' IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=1000 \
	IMAGE_USED_ISLANDS='$(sort $(foreach spare,$(METAL_CHAIN_INSERT),$(word 1,$(subst _, ,$(spare)))_$(word 2,$(subst _, ,$(spare)))))' \
	openroad -exit -no_splash -no_init $(PROJECT_DIR)/scripts/layout_image.tcl

picture-metal: $(METAL_LAYOUT_IMAGE)
	convert $< -resize 640x doc/images/layout.png

.PHONY: picture-metal
