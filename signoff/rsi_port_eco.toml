include = "signoff/rsi_port.limits.toml"
name = "rsi_port-eco"
design = "build/eco/source/designs/rsi_port.json"

# a trial of the partition in another work folder names it with -D port_flow=FOLDER
[vars]
port_flow = "build/flow/rsi_port"

# the ECO's database, and the synthesis of the changed RTL that it is proved against
[files]
synth = "$port_flow/results/asap7/rsi_port/eco/1_2_yosys.v"
odb = "$port_flow/results/asap7/rsi_port/eco/6_final.odb"
gds = "$port_flow/results/asap7/rsi_port/eco/6_final.gds"

# Release 1.0's routed partition, rebuilt by make, is the start. The queue field of the
# descriptor (res_descriptor[73] to [75]) takes a new cone of eight cells in place of six,
# so the logic of the twelve descriptor registers that load it changes, and so do the
# connections of those registers, of the three gates that load the field, and of the cones.
[frozen]
start = "$port_flow/results/asap7/rsi_port/base/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "u_lookup.eco_0_*",
    "u_lookup._2657_", "u_lookup._2658_", "u_lookup._2659_", "u_lookup._2660_", "u_lookup._3320_", "u_lookup._3321_",
    "u_descriptor._1677_", "u_descriptor._1683_", "u_descriptor._1689_",
    "u_descriptor.store_data0[73]*", "u_descriptor.store_data0[74]*", "u_descriptor.store_data0[75]*",
    "u_descriptor.store_data1[73]*", "u_descriptor.store_data1[74]*", "u_descriptor.store_data1[75]*",
    "u_descriptor.store_data2[73]*", "u_descriptor.store_data2[74]*", "u_descriptor.store_data2[75]*",
    "u_descriptor.desc_data[73]*", "u_descriptor.desc_data[74]*", "u_descriptor.desc_data[75]*",
]
reason = "error frames take the miss queue: the queue select of the descriptor changes, and with it only the cone of its three bits and the registers that load them"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/rsi_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsi_port.sdc"]

# partition budgets, derived from the top's in the plan ("Partition budgets")
[[timing.port]]
name = "mac*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "desc_ready"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "desc*"
output_ns = [0.0, 0.70]

[[timing.port]]
name = "cfg_in*"
input_ns = [-0.065, 0.56]

[[timing.port]]
name = "time_in*"
input_ns = [-0.065, 0.56]

[[timing.port]]
name = "cfg_out*"
output_ns = [0.0, 0.56]

[[timing.port]]
name = "time_out*"
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.20]

# neighbours drive and load every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the four chains are stitched by location after global placement"

# scan leaves each chain through a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the partition through a DLLx1 lockup latch, transparent while clk is low, which gives the next partition half a cycle of hold margin in shift"

# power from the top's workload run, where the partition stands as dut.u_port0; the
# partition's own drop check feeds its M5 straps, which are its supply pins
[power]
workload = "test=workload"

# The top's bench cannot see the partition's descriptor pins, so this bench drives desc_ready
# itself and holds the FIFO to its rule at the pins (the interface manual, "Descriptor").
[[extra_bench]]
top = "rsi_port_fifo_tb"
files = ["build/eco/source/tb/rsi_port_fifo_tb.sv"]
plusargs = ["+test=backpressure"]
