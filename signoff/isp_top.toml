include = "signoff/isp_top.limits.toml"
design = "design.json"
# Two lanes are about 330,000 cells after layout, twice the one-lane block
# whose whole run took 83 minutes, so every tool gets twice its time.
patience = 2

[files]
synth = "build/synth/isp_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift runs at 100 MHz, so its setup is bounded at SS and its hold at
# FF. The typical corner, which the clock slew and power use, stays in the
# functional mode, and each timing session at this size takes about half an hour.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
    "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL takes write data bit 0 and RATE bits 11 to 0; the other write-data bits are reserved"

[[allow]]
what = "unread_input"
names = ["smp_data[10]", "smp_data[11]", "smp_data[12]", "smp_data[13]", "smp_data[14]",
    "smp_data[15]", "smp_data[26]", "smp_data[27]", "smp_data[28]", "smp_data[29]", "smp_data[30]",
    "smp_data[31]", "smp_data[42]", "smp_data[43]", "smp_data[44]", "smp_data[45]", "smp_data[46]",
    "smp_data[47]", "smp_data[58]", "smp_data[59]", "smp_data[60]", "smp_data[61]", "smp_data[62]",
    "smp_data[63]", "smp_data[74]", "smp_data[75]", "smp_data[76]", "smp_data[77]", "smp_data[78]",
    "smp_data[79]", "smp_data[90]", "smp_data[91]", "smp_data[92]", "smp_data[93]", "smp_data[94]",
    "smp_data[95]", "smp_data[106]", "smp_data[107]", "smp_data[108]", "smp_data[109]",
    "smp_data[110]", "smp_data[111]", "smp_data[122]", "smp_data[123]", "smp_data[124]",
    "smp_data[125]", "smp_data[126]", "smp_data[127]"]
reason = "each sample is a 10-bit value in a 16-bit container, whose upper six bits are not used"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.busy_q", "u_config_cdc.commit_ack", "u_config_cdc.commit_req", "u_config_cdc.table_gen", "u_config_cdc.table_valid"]
reason = "levels of the four-phase commit handshake and of the status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous core reset, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.u_apb_reset_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous APB reset, synchronized into pclk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.core_reset_pipe"]
modes = ["func"]
reason = "the core reset state reaches the APB side only as a status level through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.rate_entry"]
to = ["u_rate_table.rate_table_flat"]
reason = "the shadow rate table is held from the commit request until its acknowledge (writes are refused with PSLVERR), and the core loads it only on the synchronized request"

[power]
workload = "test=workload"
from_ns = "workload_begin_ns"
to_ns = "workload_end_ns"

# Hand-off views in views/, held to those that make views writes
[[rebuilt]]
# abstract of the routed block
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
# timing models at SS, TT and FF
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
# constraints of the functional and scan shift modes
committed = "views/*.sdc"
built = "build/views/*.sdc"
