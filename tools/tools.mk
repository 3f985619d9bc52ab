# Tools behind the project's steps (included by the top Makefile)

# Synthesis: gatesyn runs tools/synth.tcl on the output folder, the SDC and
# the sources, and its closing note (cells, area, slack) is echoed.
define synthesize
gatesyn $(CURDIR)/tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
grep -h "FLOW-040" $(1)/synth.log
endef

# Floorplan, placement and routing: the ORFS make flow on laypnr, which takes
# OpenROAD's commands. laypnr cannot read its own .odb back in openroad, so
# every stage runs in laypnr and layouts leave the flow as DEF.
LAYOUT_EXE = $(shell command -v laypnr)
# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# bound keeps the port registers near the mean arrival that the port budgets
# count from.
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE) CTS_TOOL_ARGS='-max_skew 40'

# At two lanes the first repair after placement starts some 300 ps short
# and, counting area at the default price, stops there (RSZ-9960, RSZ-9933).
# Cell area is cheap at 62% utilization, so a percent of period is priced at
# ten percent of area for every repair of the flow.
LAYOUT_FLOW_VARS += PNR_AREA_PER_PERIOD=10

# Timing repair on the extracted routes, with laypnr's own command
ROUTE_TOOL_HOOK = $(CURDIR)/tools/route_repair.tcl
LAYOUT_FLOW_VARS += POST_DETAIL_ROUTE_TCL=$(ROUTE_TOOL_HOOK)

# A laypnr session on a saved database, for the DEF export and the checks
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS)

# Simulation
SIMULATE = poppy sim --threads 2

# Equivalence: eqcheck proves a netlist equal to the RTL with the hints that
# synthesis wrote (tools/equiv.sh)
define prove_equal
tools/equiv.sh $(1) $(2) $(3) $(4)
endef

# Equivalence of a changed RTL module to its frozen version (tools/rtl_equiv.sh):
# work folder, frozen sources, changed sources, module, then its files
define prove_rtl_equal
tools/rtl_equiv.sh $(1) $(2) $(3) $(4) $(5)
endef

# Register-naming case of the rtl check: synthesis, the stock layout flow on
# laypnr and the sign-off rtl check (build folder, case, top, SDC, last stage,
# sources)
define rtl_names_case
tools/rtl_names_case.sh $(1) $(2) $(3) $(4) $(5) $(6)
endef

# Cell models without delays for netlist simulation, written from the slow
# Liberty files of all three Vt flavours (clock gates and taps get none)
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
STDCELL_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
define cell_models
gatesyn models $(foreach lib,$(STDCELL_LIBS),--lib $(lib)) -o $(1) > $(1).log 2>&1 || (cat $(1).log; false)
endef

# Programs of this folder that CI checks for before it starts
TOOL_PROGRAMS = gatesyn laypnr poppy eqcheck

# Activity runs: the testbench on a netlist, compiled by Poppy's Verilator
# front end with a SAIF dump (folder, top, sources, build threads). Names
# that begin with an underscore are most of the netlist's, so they stay in.
define build_activity_sim
mkdir -p $(1)
poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(2) -j $(4) --Mdir $(1) -o activity_sim $(3) > $(1)/build.log 2>&1 \
	|| (tail -20 $(1)/build.log; false)
endef
