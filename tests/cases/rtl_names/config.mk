# Layout of the register-naming case: the stock flow at low density
export DESIGN_NAME = $(CASE_TOP)
export DESIGN_NICKNAME = $(CASE_TOP)
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(CASE_SDC)
export CORNER = WC
export CORE_UTILIZATION = 30
export PLACE_DENSITY = 0.5
export ASAP7_USE_VT = RVT LVT SLVT
