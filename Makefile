# Cacoxenite-ISP: synthesis, layout flow and its checks

include tools/tools.mk

BUILD ?= $(CURDIR)/build
FLOW_THREADS ?= 8
SYNTH_DIR = $(BUILD)/synth
NETLIST ?= $(SYNTH_DIR)/isp_top.v
LAYOUT_DIR = $(BUILD)/layout
RESULTS = $(LAYOUT_DIR)/results/asap7/isp_top/base
SIGNOFF_CONFIG ?= signoff/isp_top.toml

RTL_PACKAGES = rtl/isp_pkg.sv $(filter-out rtl/isp_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_FILES = $(RTL_PACKAGES) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: synth floorplan place cts grt route final early check-floorplan test-check-floorplan picture

# Stage inputs are judged by content, not by date: a stamp holds the checksum
# of a stage's input files and is rewritten only when it changes, so a fresh
# checkout beside an old build/ reruns only the stages whose inputs changed.
# The argument runs first whenever the checksum is new. Paths enter the
# checksum relative to the checkout, so that a checkout elsewhere keeps it.
define content_stamp
@mkdir -p $(dir $@)
@sum=$$(cd $(CURDIR) && sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then $(1) echo "$$sum" > $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(SYNTH_DIR)/isp_top.v

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(call content_stamp)

$(SYNTH_DIR)/isp_top.v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(CURDIR)/constraints/func.sdc,$(RTL_FILES))

# Layout flow
# The platform sets its own list of barred cells, so ours goes on the command
# line: no DFFHQx4 or other flop without a scan twin, and no latches.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST=$(NETLIST) DONT_USE_CELLS='$(DONT_USE)' \
	$(LAYOUT_FLOW_VARS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS = tools/tools.mk flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/clock_tree_prepare.tcl flow/clock_tree_repair.tcl
GRT_SCRIPTS = flow/global_route_prepare.tcl
ROUTE_SCRIPTS = $(ROUTE_TOOL_HOOK)
FINAL_SCRIPTS = flow/final_report_prepare.tcl

# The netlist enters the flow as its synthesis result. A new netlist, or a
# changed script of a stage, clears that stage and all after it, so that the
# flow restarts there.
$(LAYOUT_DIR)/netlist.inputs: $(NETLIST) constraints/func.sdc FORCE
	$(call content_stamp)

$(RESULTS)/1_2_yosys.v: $(LAYOUT_DIR)/netlist.inputs
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[1-6]_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc

$(LAYOUT_DIR)/floorplan.inputs: $(FLOORPLAN_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/[2-6]_*;)

$(LAYOUT_DIR)/place.inputs: $(PLACE_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/[3-6]_*;)

$(LAYOUT_DIR)/cts.inputs: $(CTS_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/[4-6]_*;)

$(LAYOUT_DIR)/grt.inputs: $(GRT_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/5_* $(RESULTS)/6_*;)

$(LAYOUT_DIR)/route.inputs: $(ROUTE_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*;)

$(LAYOUT_DIR)/final.inputs: $(FINAL_SCRIPTS) FORCE
	$(call content_stamp,rm -f $(RESULTS)/6_*;)

floorplan: $(RESULTS)/1_2_yosys.v $(LAYOUT_DIR)/floorplan.inputs
	$(ORFS) floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(LAYOUT_DIR)/floorplan.def $(LAYOUT_SHELL) flow/write_def.tcl

place: floorplan $(LAYOUT_DIR)/place.inputs
	$(ORFS) place
	ODB=$(RESULTS)/3_place.odb DEF=$(LAYOUT_DIR)/placed.def VERILOG=$(LAYOUT_DIR)/placed.v \
		$(LAYOUT_SHELL) flow/write_def.tcl

# Clock tree, routing and the final layout, each stage saved as a database
cts: place $(LAYOUT_DIR)/cts.inputs
	$(ORFS) cts
	ODB=$(RESULTS)/4_cts.odb DEF=$(LAYOUT_DIR)/cts.def $(LAYOUT_SHELL) flow/write_def.tcl

grt: cts $(LAYOUT_DIR)/grt.inputs
	$(ORFS) grt

route: grt $(LAYOUT_DIR)/route.inputs
	$(ORFS) route

# The final DEF, GDS and netlist go where the sign-off configuration reads them
final: route $(LAYOUT_DIR)/final.inputs
	$(ORFS) finish
	cp -u $(RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp -u $(RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp -u $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v

early:
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def --out $(BUILD)/signoff_early

# Floorplan and scan targets on the placed design
check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(LAYOUT_DIR)/floorplan.def $(LAYOUT_DIR)/placed.def

# The check must reject a layout that breaks the targets, and say why
BAD_FLOORPLAN = tests/cases/floorplan_bad
test-check-floorplan:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --config $(BAD_FLOORPLAN)/config.mk \
		--floorplan $(BAD_FLOORPLAN)/placed.def $(BAD_FLOORPLAN)/placed.def > $(BUILD)/check_bad.txt; \
		test $$? -eq 1
	grep -q "turned by 90 degrees" $(BUILD)/check_bad.txt
	grep -q "on the west side, planned east" $(BUILD)/check_bad.txt
	grep -q "MAX_ROUTING_LAYER is M9" $(BUILD)/check_bad.txt
	grep -q "is not the frozen outline" $(BUILD)/check_bad.txt
	grep -q "utilization 4803.71% is above 63%" $(BUILD)/check_bad.txt
	@echo "floorplan check rejects the bad case"

# Pictures coloured by unit, with the cells, flip-flops and area by unit;
# doc/images/placed.png and placed_lane1.png are the placed ones from run p18
CELL_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
	asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
PICTURE_DIR = $(BUILD)/pictures
UNIT_PICTURE = python3 scripts/unit_picture.py $(CELL_LEFS)

# Hand-off pictures of the routed layout, named by its run and about 1600
# pixels wide: placement by unit, the clock tree, the supply grid, routing
# congestion and the signal layers one by one. doc/images/p20_*.png are these
# files from run p20.
PICTURE_RUN ?= p20
PICTURE_WIDTH = 1600
PICTURE_DEF ?= $(LAYOUT_DIR)/final.def
PICTURE_SDC ?= $(RESULTS)/6_final.sdc
PICTURE_THREADS ?= 4
SIGNAL_LAYERS = M2 M3 M4 M5 M6 M7

picture:
	mkdir -p $(PICTURE_DIR)
	rm -f $(PICTURE_DIR)/$(PICTURE_RUN)_*.png
	$(UNIT_PICTURE) --def $(LAYOUT_DIR)/placed.def --out $(PICTURE_DIR)/placed.png > $(PICTURE_DIR)/units_placed.txt
	$(UNIT_PICTURE) --def $(LAYOUT_DIR)/placed.def --lane 1 --out $(PICTURE_DIR)/placed_lane1.png > $(PICTURE_DIR)/units_lane1_placed.txt
	$(UNIT_PICTURE) --def $(LAYOUT_DIR)/floorplan.def > $(PICTURE_DIR)/units_synth.txt
	$(UNIT_PICTURE) --def $(LAYOUT_DIR)/floorplan.def --lane 0 > $(PICTURE_DIR)/units_lane0_synth.txt
	$(UNIT_PICTURE) --def $(PICTURE_DEF) --width $(PICTURE_WIDTH) \
		--out $(PICTURE_DIR)/$(PICTURE_RUN)_placement_units.png > $(PICTURE_DIR)/units_routed.txt
	$(UNIT_PICTURE) --def $(PICTURE_DEF) --width $(PICTURE_WIDTH) --lane 1 \
		--out $(PICTURE_DIR)/$(PICTURE_RUN)_placement_lane1.png > $(PICTURE_DIR)/units_lane1_routed.txt
	QT_QPA_PLATFORM=offscreen LIBERTY="$(POWER_LIBS)" DEF=$(PICTURE_DEF) SDC=$(PICTURE_SDC) \
		PICTURE_DIR=$(PICTURE_DIR) RUN=$(PICTURE_RUN) WIDTH=$(PICTURE_WIDTH) SIGNAL_LAYERS="$(SIGNAL_LAYERS)" \
		openroad -exit -no_init -threads $(PICTURE_THREADS) scripts/layout_pictures.tcl > $(PICTURE_DIR)/layout_pictures.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/layout_pictures.log; exit 1; }
	magick montage -font DejaVu-Sans -pointsize 20 -background white \
		$(foreach layer,$(SIGNAL_LAYERS),-label $(layer) $(PICTURE_DIR)/$(PICTURE_RUN)_layer_$(layer).png) \
		-tile 3x -geometry +4+4 $(PICTURE_DIR)/$(PICTURE_RUN)_signal_layers.png
	for image in clock_tree supply_grid congestion signal_layers; do \
		magick $(PICTURE_DIR)/$(PICTURE_RUN)_$$image.png -colors 128 $(PICTURE_DIR)/$(PICTURE_RUN)_$$image.png || exit 1; \
	done
	ls -l $(PICTURE_DIR)/*.png

# Routed layout pictures, at 0.3 um a pixel for reading and a small copy for
# the README; doc/images/routed.png and routed_small.png are these from run p22
routed-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/final.def IMAGE=$(LAYOUT_DIR)/routed.png RESOLUTION=0.3 \
		openroad -exit -no_init scripts/picture.tcl
	magick $(LAYOUT_DIR)/routed.png -resize 640x -colors 64 $(LAYOUT_DIR)/routed_small.png
	magick $(LAYOUT_DIR)/routed.png -colors 128 $(LAYOUT_DIR)/routed.png

# Clock arrivals by branch on the routed layout, at both corners. The port
# registers must lie within 30 ps of the mean arrival that the port budgets
# count from.
SKEW_LIMIT_PS ?= 30
SKEW_DIR ?= $(BUILD)/clock_skew
CLOCK_SKEW = ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=constraints/func.sdc \
	ASYNC_PORTS="rst_n presetn" $(LAYOUT_SHELL) scripts/clock_skew.tcl

clock-skew:
	mkdir -p $(SKEW_DIR)
	for corner in slow fast; do \
		CORNER=$$corner LIMIT_PS=$(SKEW_LIMIT_PS) REPORT=$(SKEW_DIR)/$$corner.txt $(CLOCK_SKEW) \
			> $(SKEW_DIR)/$$corner.log 2>&1; status=$$?; \
		cat $(SKEW_DIR)/$$corner.txt 2>/dev/null || tail -5 $(SKEW_DIR)/$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# The check must fail when a port register misses the limit: at 0 ps every
# port register does.
test-clock-skew:
	mkdir -p $(SKEW_DIR)
	CORNER=slow LIMIT_PS=0 REPORT=$(SKEW_DIR)/zero_limit.txt $(CLOCK_SKEW) > $(SKEW_DIR)/zero_limit.log 2>&1; \
		test $$? -eq 1
	grep -q "port registers more than 0 ps from the mean" $(SKEW_DIR)/zero_limit.txt
	grep -qx "clock skew: FAIL" $(SKEW_DIR)/zero_limit.txt
	@echo "clock skew check rejects a limit of 0 ps"

# Router violations and slack after routing, held to the pending list
# Router violations, and setup at SS and hold at FF with the committed
# constraints read afresh on the routed tree and the extracted SPEF on both
# corners (scripts/routed_timing.tcl), against signoff/pending
ROUTED_TIMING = $(BUILD)/routed_timing/timing.txt
routed-checks:
	mkdir -p $(dir $(ROUTED_TIMING))
	ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=constraints/func.sdc REPORT=$(ROUTED_TIMING) \
		$(LAYOUT_SHELL) scripts/routed_timing.tcl > $(dir $(ROUTED_TIMING))/timing.log 2>&1 \
		|| (tail -20 $(dir $(ROUTED_TIMING))/timing.log; false)
	python3 scripts/routed_checks.py $(LAYOUT_DIR)/reports/asap7/isp_top/base/5_route_drc.rpt \
		$(ROUTED_TIMING) signoff/pending

# The check must reject a routed design with violations and negative slack
BAD_ROUTED = tests/cases/routed_bad
test-routed-checks:
	mkdir -p $(BUILD)
	python3 scripts/routed_checks.py $(BAD_ROUTED)/5_route_drc.rpt $(BAD_ROUTED)/6_finish.rpt \
		$(BAD_ROUTED)/pending > $(BUILD)/routed_bad.txt; test $$? -eq 1
	grep -q "2 router violations left, not listed" $(BUILD)/routed_bad.txt
	grep -q "worst setup slack -12.5 ps, 3 setup violations, not listed" $(BUILD)/routed_bad.txt
	grep -q "1 hold violations, not listed" $(BUILD)/routed_bad.txt
	@echo "routed checks reject the bad case"

# Setup slack after detailed placement, held to the pending list
placed-slack:
	python3 scripts/placed_slack.py $(LAYOUT_DIR)/reports/asap7/isp_top/base/3_detailed_place.rpt signoff/pending

# Equivalence of the last layout netlist to the RTL
EQUIV_NETLIST ?= $(LAYOUT_DIR)/final.v
equiv:
	$(call prove_equal,$(EQUIV_NETLIST),$(SYNTH_DIR)/hints,$(BUILD)/equiv,$(RTL_FILES))

# The proof must fail on a netlist whose apb_prdata[0] is cut from its driver
# and tied high. No counterexample comes within the budget (exit 2, no
# answer), which fails the check as well.
test-equiv:
	mkdir -p $(BUILD)/equiv_bad
	sed -e 's/\.Y(apb_prdata\[0\])/.Y(prdata_cut)/' \
		-e '0,/output \[31:0\] apb_prdata;/s//&\n  wire prdata_cut;\n  assign apb_prdata[0] = 1'"'"'b1;/' \
		$(NETLIST) > $(BUILD)/equiv_bad/bad.v
	grep -q "assign apb_prdata" $(BUILD)/equiv_bad/bad.v
	EQUIV_BUDGET_S=300 $(call prove_equal,$(BUILD)/equiv_bad/bad.v,$(SYNTH_DIR)/hints,$(BUILD)/equiv_bad/work,$(RTL_FILES)); \
		test $$? -ne 0
	@echo "equivalence check rejects the changed netlist"

# The RTL after the freeze against the frozen RTL, module by module, for the
# modules whose change keeps their function. Files that did not change are not
# compared. The changes of function, in the block control (r23) and in the
# reset and commit logic (r31), have their own tests. The reset selects of
# kept cells (r32) are new files, which the frozen commit does not hold.
FROZEN_RTL ?= cb6d86d
RTL_CHANGED ?= isp_xform_short isp_transpose isp_xform_long
RTL_FIXED ?= isp_block_ctrl isp_apb_regs isp_clock_reset isp_config_cdc isp_job_queue \
	isp_reset_select isp_result_packer isp_sample_loader isp_top
RTL_EQUIV_DIR = $(BUILD)/rtl_equiv

$(RTL_EQUIV_DIR)/frozen/isp_pkg.sv: FORCE
	mkdir -p $(RTL_EQUIV_DIR)/frozen
	for file in $(notdir $(RTL_FILES)); do \
		if git cat-file -e $(FROZEN_RTL):rtl/$$file 2>/dev/null; then \
			git show $(FROZEN_RTL):rtl/$$file > $(RTL_EQUIV_DIR)/frozen/$$file || exit 1; \
		fi; \
	done

rtl-equiv: $(RTL_EQUIV_DIR)/frozen/isp_pkg.sv
	git diff --stat $(FROZEN_RTL) -- rtl
	test "$$(git diff --name-only $(FROZEN_RTL) -- rtl | sed 's|rtl/||; s|\.sv$$||' | sort | tr '\n' ' ')" = \
		"$$(echo $(RTL_CHANGED) $(RTL_FIXED) | tr ' ' '\n' | sort | tr '\n' ' ')"
	for module in $(RTL_CHANGED); do \
		$(call prove_rtl_equal,$(RTL_EQUIV_DIR)/$$module,$(RTL_EQUIV_DIR)/frozen,rtl,$$module,isp_pkg.sv isp_tables_pkg.sv $$module.sv) || exit 1; \
	done

# The proof must fail on a short transform engine whose second partial sum
# takes the first one's value
test-rtl-equiv: $(RTL_EQUIV_DIR)/frozen/isp_pkg.sv
	mkdir -p $(RTL_EQUIV_DIR)/bad
	cp rtl/isp_pkg.sv rtl/isp_tables_pkg.sv $(RTL_EQUIV_DIR)/bad/
	sed 's/sum_q\[o\]\[1\] <= g_level\[LEVELS\]\.value\[1\]/sum_q[o][1] <= g_level[LEVELS].value[0]/' \
		rtl/isp_xform_short.sv > $(RTL_EQUIV_DIR)/bad/isp_xform_short.sv
	! cmp -s rtl/isp_xform_short.sv $(RTL_EQUIV_DIR)/bad/isp_xform_short.sv
	$(call prove_rtl_equal,$(RTL_EQUIV_DIR)/bad_work,$(RTL_EQUIV_DIR)/frozen,$(RTL_EQUIV_DIR)/bad,isp_xform_short,isp_pkg.sv isp_tables_pkg.sv isp_xform_short.sv); \
		test $$? -ne 0
	@echo "RTL equivalence rejects the changed module"

.PHONY: rtl-equiv test-rtl-equiv

# Register-naming cases of the rtl check (run r26): CASE is one or two for a
# small array module, short_one or short_two for the short transform engine,
# path_one or path_two for the transform path, each once or twice in a
# generate loop. The transform paths stop at the floorplan.
CASE ?= path_one
CASE_DIR = tests/cases/rtl_names
CASE_JSON = $(CASE_DIR)/design_$(CASE).json
CASE_SDC = $(CASE_DIR)/$(if $(filter short_%,$(CASE)),rtl_names_short,$(if $(filter path_%,$(CASE)),rtl_names_path,rtl_names)).sdc
CASE_STAGE = $(if $(filter path_%,$(CASE)),floorplan,finish)

rtl-names-case:
	$(call rtl_names_case,$(BUILD)/rtl_names,$(CASE),$$(python3 -c "import json; print(json.load(open('$(CASE_JSON)'))['top'])"),$(CASE_SDC),$(CASE_STAGE),$$(python3 -c "import json; print(' '.join(json.load(open('$(CASE_JSON)'))['files']))"))

.PHONY: rtl-names-case

# SLVT share and utilization of the last layout, and the rejection of a
# layout with too many SLVT cells
FIGURES_DEF ?= $(LAYOUT_DIR)/final.def
cell-figures:
	python3 scripts/cell_figures.py $(FIGURES_DEF)

test-cell-figures:
	mkdir -p $(BUILD)
	python3 scripts/cell_figures.py tests/cases/vt_bad/placed.def > $(BUILD)/vt_bad.txt; test $$? -eq 1
	grep -q "SLVT share 50.0% of 4 cells is over 35%" $(BUILD)/vt_bad.txt
	@echo "cell figures reject the SLVT-heavy case"

# Scan shift through all 16 chains of the last layout netlist, with the chain
# lengths from the stitching report
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_REPORT = $(LAYOUT_DIR)/reports/asap7/isp_top/base/scan_chains.txt
SCAN_SOURCES = $(BUILD)/scan/cells.v tb/isp_cell_models.sv macros/*.sv

$(BUILD)/scan/cells.v:
	mkdir -p $(BUILD)/scan
	$(call cell_models,$@)

scan-sim: $(BUILD)/scan/cells.v
	$(SIMULATE) -nospecify $(SCAN_SOURCES) $(SCAN_NETLIST) tb/isp_scan_tb.sv --top isp_scan_tb \
		$$(awk '!/^#/ {n[$$1]++} END {for (c in n) printf "+length%d=%d ", c, n[c]}' $(SCAN_REPORT)) \
		> $(BUILD)/scan/shift.log 2>&1 || (tail -20 $(BUILD)/scan/shift.log; false)
	grep "^chain" $(BUILD)/scan/shift.log
	tail -1 $(BUILD)/scan/shift.log | grep -qx "BENCH PASS"

# The shift must fail on a netlist whose first scan input pin is tied low
test-scan-sim: $(BUILD)/scan/cells.v
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_NETLIST) > $(BUILD)/scan/broken.v
	! cmp -s $(SCAN_NETLIST) $(BUILD)/scan/broken.v
	! $(SIMULATE) -nospecify $(SCAN_SOURCES) $(BUILD)/scan/broken.v tb/isp_scan_tb.sv --top isp_scan_tb \
		$$(awk '!/^#/ {n[$$1]++} END {for (c in n) printf "+length%d=%d ", c, n[c]}' $(SCAN_REPORT)) \
		> $(BUILD)/scan/broken.log 2>&1
	grep -q "chains broken" $(BUILD)/scan/broken.log
	@echo "scan shift rejects the broken chain"

# Whole sign-off from a clean checkout: the layout to GDS and its views, the
# sign-off command with the machine to itself, then the project's own checks
# on the final layout. The command's own process holds 20 to 30 GB at two
# lanes and runs its layout sessions one at a time whatever the job count
# (run records r27 and r29). At three jobs the work beside that chain ran
# two to four times longer than at five (r29 against r22), and the routing
# check's strips take the job count as their threads, so five jobs are used.
# The command and the own checks stand on lines of their own, with their
# exit codes kept in a file: a line that calls $(MAKE) runs even under
# make -n, and would otherwise start the whole command from a dry run.
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = $(BUILD)/signoff/status
signoff: final views
	mkdir -p $(BUILD)/signoff
	echo "command not ended" > $(SIGNOFF_STATUS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/isp_top || status=$$?; \
	echo "command $$status" > $(SIGNOFF_STATUS)
	$(MAKE) -k cell-figures clock-skew scan-sim equiv check-views check-views-manifest idle-power \
		|| echo "own checks failed" >> $(SIGNOFF_STATUS)
	cat $(SIGNOFF_STATUS)
	test "$$(cat $(SIGNOFF_STATUS))" = "command 0"

# Lock, design, testbench, mutant and coverage checks of the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_function

# The kit's cell models for the cells that the RTL instantiates: the clock
# gates and the reset selects' inverters and AO22 cells
KIT_CELL_MODELS = $(foreach file,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
	-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(file).v)

# Four-state check after reset: no control output unknown
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(SIMULATE) $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES)) macros/*.sv \
		$(KIT_CELL_MODELS) \
		tb/isp_xcheck_tb.sv --top isp_xcheck_tb > $(BUILD)/xcheck/xcheck.log 2>&1 \
		|| (tail -20 $(BUILD)/xcheck/xcheck.log; false)
	tail -1 $(BUILD)/xcheck/xcheck.log | grep -qx "BENCH PASS"

# The testbench's runs with the strip buffer check bound into the lanes. It
# holds the first strip's lead on its band (block control, FIRST_BAND_LEAD).
BAND_CHECK_RUNS = test=sizes test=modes test=partial test=park test=core_reset test=apb_reset \
	test=cost test=malformed test=workload test=idle test=apb test=random,seed=7
band-check:
	mkdir -p $(BUILD)/band_check
	for run in $(BAND_CHECK_RUNS); do \
		$(SIMULATE) $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES)) macros/*.sv \
			$(KIT_CELL_MODELS) \
			model/isp_model_pkg.sv tb/isp_tb_pkg.sv tb/isp_tb.sv tb/isp_band_check.sv --top isp_tb \
			$$(echo +$$run | sed 's/,/ +/g') > $(BUILD)/band_check/$$run.log 2>&1 \
			|| { tail -5 $(BUILD)/band_check/$$run.log; exit 1; }; \
		tail -1 $(BUILD)/band_check/$$run.log | grep -qx "BENCH PASS" || exit 1; \
	done

# Workload seeds 1 to SEEDS, JOBS simulations at a time, each with its own log. The summary gives
# every seed's largest interval between results (block_cycles) and its largest block from an
# idle start, and fails on a failed run or a missing figure. Every simulation compiles the
# design on its own and keeps about three and a half cores busy.
SEEDS ?= 100
JOBS ?= 4
SWEEP_DIR = $(BUILD)/seed_sweep
BENCH_SOURCES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_FILES)) macros/*.sv \
	$(KIT_CELL_MODELS) \
	model/isp_model_pkg.sv tb/isp_tb_pkg.sv tb/isp_tb.sv

seed-sweep:
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)
	seq 1 $(SEEDS) | xargs -P $(JOBS) -I SEED sh -c '$(SIMULATE) $(BENCH_SOURCES) --top isp_tb +test=workload +seed=SEED \
		> $(SWEEP_DIR)/seed_SEED.log 2>&1; echo $$? > $(SWEEP_DIR)/seed_SEED.status'
	for seed in $$(seq 1 $(SEEDS)); do \
		log=$(SWEEP_DIR)/seed_$$seed.log; \
		cycles=$$(awk '$$1 == "FIGURE" && $$2 == "block_cycles" {print $$3}' $$log); \
		idle=$$(sed -n 's/.* and \([0-9]*\) from an idle start.*/\1/p' $$log); \
		verdict=FAIL; \
		test "$$(cat $(SWEEP_DIR)/seed_$$seed.status)" = 0 && tail -1 $$log | grep -qx "BENCH PASS" && verdict=pass; \
		echo "seed $$seed block_cycles $${cycles:-missing} idle_start $${idle:-missing} $$verdict"; \
	done > $(SWEEP_DIR)/summary.txt
	awk '{ if ($$4 == "missing" || $$6 == "missing" || $$7 != "pass") bad++; \
		if ($$4 + 0 > largest) { largest = $$4; at = $$2 } if ($$6 + 0 > idle) { idle = $$6; idle_at = $$2 } } \
		END { printf "%d seeds, largest interval %d cycles (seed %d), largest from an idle start %d (seed %d), %d failed or incomplete\n", \
			NR, largest, at, idle, idle_at, bad; exit (bad > 0 || NR != $(SEEDS)) }' \
		$(SWEEP_DIR)/summary.txt > $(SWEEP_DIR)/total.txt; \
		status=$$?; cat $(SWEEP_DIR)/total.txt >> $(SWEEP_DIR)/summary.txt; cat $(SWEEP_DIR)/total.txt; test $$status -eq 0

# The bound check must fail when the bound is below what the blocks take. Cut by 41 cycles it is
# 711, under the workload's 712 between queued blocks.
test-block-bound:
	mkdir -p $(BUILD)/block_bound
	! $(SIMULATE) $(BENCH_SOURCES) --top isp_tb +test=workload +block_bound_cut=41 > $(BUILD)/block_bound/cut.log 2>&1
	grep -q "cycles after the header before, later than the block bound of 711" $(BUILD)/block_bound/cut.log
	grep -q "cycles after its region was loaded, later than the block bound of 711" $(BUILD)/block_bound/cut.log
	@echo "block bound check rejects a bound of 711 cycles"

.PHONY: seed-sweep test-block-bound

# Everything CI runs, in order of cost
ci: function xcheck band-check test-block-bound test-check-floorplan test-cell-figures test-routed-checks place check-floorplan placed-slack early \
	final routed-checks cell-figures clock-skew scan-sim equiv

.PHONY: placed-slack function xcheck band-check ci equiv test-equiv scan-sim test-scan-sim cell-figures test-cell-figures
.PHONY: routed-picture clock-skew test-clock-skew routed-checks test-routed-checks signoff

# Hand-off views of the routed block, built into build/views. The GDS and the
# netlist without supply pins are the flow's own. ASAP7 has one set of RC
# rules, so the SPEF of every corner is the flow's one extraction. The layout
# session writes the abstract and the netlist with supply pins, and each
# Liberty model is written in a session with only its corner loaded, because
# with several loaded every model takes the slow corner's clock-to-output.
# make first brings the layout up to date; VIEWS_LAYOUT= takes the layout in
# build/ as it stands.
VIEWS_DIR = $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECK = $(BUILD)/views_check
VIEWS_LAYOUT ?= final

# Kit libraries of one corner (SS, TT or FF), with the SRAMs' typical views
view_libs = $(foreach vt,RVT LVT SLVT,\
	$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_64x256.lib

# The models and their check read the functional constraints without the
# driving cell, which write_timing_model would count into every arc
%/model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# A written view's first line names the tool, so it gets the project's
# generated-file line instead (header, file)
define view_header
sed -i -e '1i $(1)' -e '1{/generated-by:/d}' $(2)
endef

# One corner's timing model (corner, tag in the file name)
define view_model
LIBS="$(call view_libs,$(1))" ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS_DIR)/isp_top_$(2).spef \
	SDC=$(VIEWS_LOGS)/model.sdc LIBRARY=isp_top_$(2) LIBERTY=$(VIEWS_DIR)/isp_top_$(2).lib \
	$(LAYOUT_SHELL) scripts/write_views.tcl > $(VIEWS_LOGS)/$(2).log 2>&1 || (tail -20 $(VIEWS_LOGS)/$(2).log; false)
$(call view_header,/* Generated by make views from the routed layout; do not edit */,$(VIEWS_DIR)/isp_top_$(2).lib)
endef

views: $(VIEWS_LAYOUT) $(VIEWS_LOGS)/model.sdc
	rm -f $(VIEWS_DIR)/isp_top*
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/isp_top.gds
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/isp_top.v
	cp $(RESULTS)/6_final.spef $(VIEWS_DIR)/isp_top_ss.spef
	ln $(VIEWS_DIR)/isp_top_ss.spef $(VIEWS_DIR)/isp_top_tt.spef
	ln $(VIEWS_DIR)/isp_top_ss.spef $(VIEWS_DIR)/isp_top_ff.spef
	for mode in func shift; do \
		{ echo "# Generated by make views from constraints/$$mode.sdc; do not edit"; cat constraints/$$mode.sdc; } \
			> $(VIEWS_DIR)/isp_top_$$mode.sdc; \
	done
	ODB=$(RESULTS)/6_final.odb LEF=$(VIEWS_DIR)/isp_top.lef NETLIST_PG=$(VIEWS_DIR)/isp_top_pg.v \
		$(LAYOUT_SHELL) scripts/write_views.tcl > $(VIEWS_LOGS)/layout.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/layout.log; false)
	$(call view_header,# Generated by make views from the routed layout; do not edit,$(VIEWS_DIR)/isp_top.lef)
	$(call view_model,SS,ss)
	$(call view_model,TT,tt)
	$(call view_model,FF,ff)
	ls -l $(VIEWS_DIR)

# The small views are committed in views/, beside the manifest of them all
VIEWS_COMMITTED = isp_top.lef isp_top_ss.lib isp_top_tt.lib isp_top_ff.lib isp_top_func.sdc isp_top_shift.sdc
views-commit:
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
	python3 scripts/views_manifest.py write $(VIEWS_DIR) views/MANIFEST

check-views-manifest:
	python3 scripts/views_manifest.py check $(VIEWS_DIR) views/MANIFEST

# The manifest check must fail on a changed view (the abstract, resized) and
# on a GDS with one byte changed, but pass a GDS whose dates alone changed
MANIFEST_TEST = $(VIEWS_CHECK)/manifest
test-check-views-manifest:
	rm -rf $(MANIFEST_TEST)
	mkdir -p $(MANIFEST_TEST)
	sed 's/^  SIZE .*/  SIZE 1 BY 1 ;/' $(VIEWS_DIR)/isp_top.lef > $(MANIFEST_TEST)/isp_top.lef
	! cmp -s $(VIEWS_DIR)/isp_top.lef $(MANIFEST_TEST)/isp_top.lef
	! python3 scripts/views_manifest.py check $(MANIFEST_TEST) views/MANIFEST isp_top.lef > $(MANIFEST_TEST)/lef.txt
	grep -qx "isp_top.lef: checksum differs (whole file)" $(MANIFEST_TEST)/lef.txt
	cp $(VIEWS_DIR)/isp_top.gds $(MANIFEST_TEST)/isp_top.gds
	printf '\007\351' | dd of=$(MANIFEST_TEST)/isp_top.gds bs=1 seek=10 conv=notrunc status=none
	! cmp -s $(VIEWS_DIR)/isp_top.gds $(MANIFEST_TEST)/isp_top.gds
	python3 scripts/views_manifest.py check $(MANIFEST_TEST) views/MANIFEST isp_top.gds > $(MANIFEST_TEST)/gds_date.txt
	printf '\377' | dd of=$(MANIFEST_TEST)/isp_top.gds bs=1 seek=$$(($$(stat -c %s $(MANIFEST_TEST)/isp_top.gds) / 2)) \
		conv=notrunc status=none
	! python3 scripts/views_manifest.py check $(MANIFEST_TEST) views/MANIFEST isp_top.gds > $(MANIFEST_TEST)/gds.txt
	grep -qx "isp_top.gds: checksum differs (GDS dates zeroed)" $(MANIFEST_TEST)/gds.txt
	rm $(MANIFEST_TEST)/isp_top.gds
	@echo "views manifest check rejects the changed views and passes the changed date"

# The Liberty models against the flat block at SS and FF: setup, hold and
# clock-to-output of every port, at input transitions of 0 and 40 ps on data
# and clock ports (points of the models' tables) and the constraints' 10 fF
# on outputs. On p18 the models came within 4 ps of the flat block (r25). The
# tolerance of 5 ps is under 1% of the core period, and well below the faults
# that the check is for, such as the 35 ps of clock-to-output lost when an
# output's own capacitance is left out of its load (r25).
VIEWS_CHECK_SLEWS = 0 40
VIEWS_TOLERANCE_PS = 5

$(VIEWS_CHECK)/flat_%.tsv: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(VIEWS_CHECK)/model.sdc scripts/check_liberty.tcl
	LIBS="$(call view_libs,$*)" ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(VIEWS_CHECK)/model.sdc \
		SLEWS="$(VIEWS_CHECK_SLEWS)" REPORT=$@.part $(LAYOUT_SHELL) scripts/check_liberty.tcl \
		> $(VIEWS_CHECK)/flat_$*.log 2>&1 || (tail -20 $(VIEWS_CHECK)/flat_$*.log; false)
	mv $@.part $@

# One model against the flat timing of its corner (model, corner, report)
define check_model
python3 scripts/check_liberty.py --liberty $(1) --flat $(VIEWS_CHECK)/flat_$(2).tsv --sdc $(VIEWS_CHECK)/model.sdc \
	--corner $(2) --tolerance $(VIEWS_TOLERANCE_PS) --report $(3)
endef

check-views: $(VIEWS_CHECK)/flat_SS.tsv $(VIEWS_CHECK)/flat_FF.tsv
	status=0; \
	$(call check_model,$(VIEWS_DIR)/isp_top_ss.lib,SS,$(VIEWS_CHECK)/liberty_SS.txt) || status=1; \
	$(call check_model,$(VIEWS_DIR)/isp_top_ff.lib,FF,$(VIEWS_CHECK)/liberty_FF.txt) || status=1; \
	exit $$status

# The check must fail on the SS model with the setup of job_valid moved by 40 ps
test-check-views: $(VIEWS_CHECK)/flat_SS.tsv
	awk '/pin\("job_valid"\)/ {port = 1} port && /setup_rising/ {arc = 1} \
		arc && /values\("/ {match($$0, /-?[0-9.]+/); \
			$$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 40) substr($$0, RSTART + RLENGTH); \
			port = 0; arc = 0} {print}' $(VIEWS_DIR)/isp_top_ss.lib > $(VIEWS_CHECK)/altered_ss.lib
	! cmp -s $(VIEWS_DIR)/isp_top_ss.lib $(VIEWS_CHECK)/altered_ss.lib
	! $(call check_model,$(VIEWS_CHECK)/altered_ss.lib,SS,$(VIEWS_CHECK)/altered_SS.txt) > /dev/null
	grep -q "job_valid setup rise to clk: model .* differs by +40.0" $(VIEWS_CHECK)/altered_SS.txt
	grep -qx "liberty check SS: FAIL" $(VIEWS_CHECK)/altered_SS.txt
	@echo "Liberty check rejects the altered model"

.PHONY: views views-commit check-views-manifest test-check-views-manifest check-views test-check-views

# Idle power: the testbench's workload and idle runs on the routed netlist,
# each dumped over its own measured window, and idle against full-load
# standard-cell power from the timing engine at the corner of the core clock
POWER_DIR = $(BUILD)/power
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_SPEF ?= $(RESULTS)/6_final.spef
POWER_SDC ?= $(RESULTS)/6_final.sdc
POWER_CORNER ?= SS
POWER_THREADS ?= 3
POWER_PERIOD_NS = 0.7407
POWER_IDLE_LIMIT = 0.15
POWER_MIN_COVERAGE = 0.95
POWER_SIM = $(POWER_DIR)/sim/activity_sim

POWER_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_64x256.lib

POWER_SIM_SOURCES = $(RTL_PACKAGES) model/isp_model_pkg.sv tb/isp_tb_pkg.sv \
	$(BUILD)/scan/cells.v tb/isp_cell_models.sv tb/isp_power_cells.sv macros/*.sv \
	$(POWER_NETLIST) tb/isp_tb.sv tb/isp_power_tb.sv

$(POWER_SIM): $(BUILD)/scan/cells.v $(POWER_NETLIST) $(RTL_PACKAGES) model/isp_model_pkg.sv \
		$(wildcard tb/*.sv) $(wildcard macros/*.sv)
	$(call build_activity_sim,$(POWER_DIR)/sim,isp_power_tb,$(POWER_SIM_SOURCES),$(POWER_THREADS))

# Each test first runs whole, for its own checks and the window that it
# prints, then again with the dump open over that window alone
POWER_RUNS = workload idle

$(POWER_RUNS:%=$(POWER_DIR)/%_run.log): $(POWER_DIR)/%_run.log: $(POWER_SIM)
	$(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) > $@.part 2>&1 || (tail -20 $@.part; false)
	mv $@.part $@

$(POWER_RUNS:%=$(POWER_DIR)/%.saif): $(POWER_DIR)/%.saif: $(POWER_DIR)/%_run.log
	$(POWER_SIM) +test=$* +period_ns=$(POWER_PERIOD_NS) +activity=$@ \
		+window_begin_ns=$$(awk '$$2 == "$*_begin_ns" {print $$3}' $<) \
		+window_end_ns=$$(awk '$$2 == "$*_end_ns" {print $$3}' $<) \
		> $(POWER_DIR)/$*_dump.log 2>&1 || (tail -20 $(POWER_DIR)/$*_dump.log; rm -f $@; false)

# The layout's constraints name the slow library in their driving cells
POWER_CONSTRAINTS = $(POWER_DIR)/constraints_$(POWER_CORNER).sdc

$(POWER_CONSTRAINTS): $(POWER_SDC)
	mkdir -p $(POWER_DIR)
	sed 's/_SS_nldm_/_$(POWER_CORNER)_nldm_/g' $< > $@

# Ratio of two runs (full load, idle) into a report folder; the log must end
# in the script's own verdict
define idle_power
(POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_CONSTRAINTS) POWER_SPEF=$(POWER_SPEF) \
	POWER_TOP=isp_top POWER_SCOPE=isp_power_tb/bench/dut POWER_REPORT_DIR=$(3) \
	POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) POWER_MIN_COVERAGE=$(POWER_MIN_COVERAGE) \
	POWER_FULL_WINDOW=$(1) POWER_FULL_RUN_LOG=$(POWER_DIR)/$(1)_run.log \
	POWER_FULL_DUMP_LOG=$(POWER_DIR)/$(1)_dump.log POWER_FULL_SAIF=$(4) \
	POWER_IDLE_WINDOW=$(2) POWER_IDLE_RUN_LOG=$(POWER_DIR)/$(2)_run.log \
	POWER_IDLE_DUMP_LOG=$(POWER_DIR)/$(2)_dump.log POWER_IDLE_SAIF=$(5) \
	sta -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/idle_power.tcl > $(3).log 2>&1; \
	status=$$?; grep -A12 -E "^standard cells" $(3).log; grep "IDLE POWER" $(3).log; \
	test $$status -eq 0 && tail -1 $(3).log | grep -qx "IDLE POWER PASS")
endef

idle-power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_CONSTRAINTS)
	$(call idle_power,workload,idle,$(POWER_DIR)/report_$(POWER_CORNER),$(POWER_DIR)/workload.saif,$(POWER_DIR)/idle.saif)

# The check must fail on the workload run given as the idle one, and on an
# idle dump cut in half
test-idle-power: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_CONSTRAINTS)
	head -c $$(($$(stat -c %s $(POWER_DIR)/idle.saif) / 2)) $(POWER_DIR)/idle.saif > $(POWER_DIR)/idle_cut.saif
	! $(call idle_power,workload,idle,$(POWER_DIR)/bad_cut,$(POWER_DIR)/workload.saif,$(POWER_DIR)/idle_cut.saif)
	grep -q "idle_cut.saif is cut short" $(POWER_DIR)/bad_cut.log
	! $(call idle_power,workload,workload,$(POWER_DIR)/bad_window,$(POWER_DIR)/workload.saif,$(POWER_DIR)/workload.saif)
	grep -q "of full load, above 15.00%" $(POWER_DIR)/bad_window.log
	@echo "idle power check rejects both bad inputs"

.PHONY: idle-power test-idle-power

# Power by unit and by kind at TT and at SS, from the idle power check's
# dumps on the routed netlist. Each corner is measured in a timing session of
# its own. Cells are counted with the unit that the routed layout's placement
# picture gives them, the clock tree on its own, and every SRAM macro at the
# 3 mW that the drop analysis assumes, in place of its typical-only model.
POWER_REPORT_DIR = $(BUILD)/power_report
POWER_REPORT_CORNERS = TT SS
POWER_REPORT_DEF ?= $(LAYOUT_DIR)/final.def
POWER_SRAM_MW = 3
POWER_SUM_TOLERANCE = 0.001

$(POWER_REPORT_DIR)/constraints_%.sdc: $(POWER_SDC)
	mkdir -p $(dir $@)
	sed 's/_SS_nldm_/_$*_nldm_/g' $< > $@

.PRECIOUS: $(POWER_REPORT_DIR)/constraints_%.sdc

$(POWER_REPORT_DIR)/units.txt: $(POWER_REPORT_DEF) scripts/unit_picture.py
	mkdir -p $(dir $@)
	python3 scripts/unit_picture.py --def $< $(CELL_LEFS) --units $@.part > $(POWER_REPORT_DIR)/units.log
	mv $@.part $@

$(POWER_REPORT_DIR)/%/measured.log: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif $(POWER_NETLIST) $(POWER_SPEF) \
		$(POWER_REPORT_DIR)/constraints_%.sdc scripts/power_report.tcl scripts/idle_power.tcl
	mkdir -p $(dir $@)
	POWER_LIBS="$(subst _$(POWER_CORNER)_nldm_,_$*_nldm_,$(POWER_LIBS))" POWER_CORNER=$* \
	POWER_NETLIST=$(POWER_NETLIST) POWER_SDC=$(POWER_REPORT_DIR)/constraints_$*.sdc POWER_SPEF=$(POWER_SPEF) \
	POWER_TOP=isp_top POWER_SCOPE=isp_power_tb/bench/dut POWER_REPORT_DIR=$(dir $@) \
	POWER_FULL_WINDOW=workload POWER_FULL_RUN_LOG=$(POWER_DIR)/workload_run.log \
	POWER_FULL_DUMP_LOG=$(POWER_DIR)/workload_dump.log POWER_FULL_SAIF=$(POWER_DIR)/workload.saif \
	POWER_IDLE_WINDOW=idle POWER_IDLE_RUN_LOG=$(POWER_DIR)/idle_run.log \
	POWER_IDLE_DUMP_LOG=$(POWER_DIR)/idle_dump.log POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif \
	sta -threads $(POWER_THREADS) -no_init -no_splash -exit scripts/power_report.tcl > $@.part 2>&1 \
		|| { grep "FAIL" $@.part || tail -5 $@.part; exit 1; }
	tail -1 $@.part | grep -qx "POWER MEASURED at $*"
	mv $@.part $@

# Sums by unit and the checks: every cell in exactly one unit, the units
# adding up to the engine's totals, and idle within the limit at each corner
power_by_unit = python3 scripts/power_by_unit.py --units $(1) $(foreach corner,$(2),--corner $(corner)) \
	--sram-mw $(POWER_SRAM_MW) --idle-limit $(POWER_IDLE_LIMIT) --min-coverage $(POWER_MIN_COVERAGE) \
	--tolerance $(POWER_SUM_TOLERANCE)

power-report: $(POWER_REPORT_DIR)/units.txt $(POWER_REPORT_CORNERS:%=$(POWER_REPORT_DIR)/%/measured.log)
	$(call power_by_unit,$<,$(foreach corner,$(POWER_REPORT_CORNERS),$(corner)=$(POWER_REPORT_DIR)/$(corner))) \
		> $(POWER_REPORT_DIR)/power_report.txt; status=$$?; cat $(POWER_REPORT_DIR)/power_report.txt; test $$status -eq 0

# The checks must fail on a cell left out of the units and on one given two,
# on a cell whose power no longer adds up to the engine's total, on the
# full-load run given as the idle one, and on a negative switching power. They run on the TT measurement.
POWER_BAD = $(POWER_REPORT_DIR)/bad
POWER_TT = $(POWER_REPORT_DIR)/TT

test-power-report: $(POWER_REPORT_DIR)/units.txt $(POWER_TT)/measured.log
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/sum/TT $(POWER_BAD)/idle/TT
	tail -n +2 $< > $(POWER_BAD)/units_missing.txt
	{ cat $<; head -1 $< | cut -f1 | sed 's/$$/\tselector and packer/'; } > $(POWER_BAD)/units_twice.txt
	cp $(POWER_TT)/full_power.json $(POWER_TT)/idle_power.json $(POWER_TT)/idle_instances.tsv $(POWER_BAD)/sum/TT
	awk -F '\t' -v OFS='\t' '!changed && $$2 == "cell" {$$4 += 0.001; changed = 1} 1' \
		$(POWER_TT)/full_instances.tsv > $(POWER_BAD)/sum/TT/full_instances.tsv
	for run in full idle; do \
		cp $(POWER_TT)/full_power.json $(POWER_BAD)/idle/TT/$${run}_power.json; \
		cp $(POWER_TT)/full_instances.tsv $(POWER_BAD)/idle/TT/$${run}_instances.tsv; \
	done
	! $(call power_by_unit,$(POWER_BAD)/units_missing.txt,TT=$(POWER_TT)) > $(POWER_BAD)/units_missing.txt.log
	grep -q "cells of the TT netlist have no unit" $(POWER_BAD)/units_missing.txt.log
	! $(call power_by_unit,$(POWER_BAD)/units_twice.txt,TT=$(POWER_TT)) > $(POWER_BAD)/units_twice.txt.log
	grep -q "is assigned twice" $(POWER_BAD)/units_twice.txt.log
	! $(call power_by_unit,$<,TT=$(POWER_BAD)/sum/TT) > $(POWER_BAD)/sum.log
	grep -q "internal power of the units sums to .* the engine's standard-cell total" $(POWER_BAD)/sum.log
	! $(call power_by_unit,$<,TT=$(POWER_BAD)/idle/TT) > $(POWER_BAD)/idle.log
	grep -q "idle standard-cell power is 100.00% of full load at TT, above 15.00%" $(POWER_BAD)/idle.log
	mkdir -p $(POWER_BAD)/negative/TT
	cp $(POWER_TT)/full_power.json $(POWER_TT)/idle_power.json $(POWER_TT)/idle_instances.tsv $(POWER_BAD)/negative/TT
	awk -F '\t' -v OFS='\t' '!changed && $$2 == "cell" {$$5 = -$$5 - 1e-12; changed = 1} 1' \
		$(POWER_TT)/full_instances.tsv > $(POWER_BAD)/negative/TT/full_instances.tsv
	! $(call power_by_unit,$<,TT=$(POWER_BAD)/negative/TT) > $(POWER_BAD)/negative.log
	grep -q "switching power .* is negative or not finite" $(POWER_BAD)/negative.log
	@echo "power report checks reject all five bad inputs"

.PHONY: power-report test-power-report
