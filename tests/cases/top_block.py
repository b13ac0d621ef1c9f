import pathlib
import sys

# Run after views_block.py, which writes the netlist, abstract and models of the same small block
folder = pathlib.Path(sys.argv[1])

# RESOLVED CONSTRAINTS
# The register that the budgets count from arrives at 0.3 ns early and 0.4 ns late
(folder / "block.sdc").write_text("""# reference_arrival clk state/CLK 0.3000 0.4000
current_design block
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {state/CLK}] [get_ports {d}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {state/CLK}] [get_ports {d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {state/CLK}] [get_ports {q}]
set_output_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {state/CLK}] [get_ports {q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {d}]
set_load -pin_load 0.0200 [get_ports {q}]
""")


# SIGN-OFF SLACK AT THE PORTS
# From the model's arcs in slow.lib (setup 0.2, hold 0.05, clock to output 0.9 ns, 0.814 ns at the early derate)
def reference(name, q_setup):
    (folder / name).write_text("port\tdirection\tsetup\thold\n"
                               "clk\tinput\tINF\tINF\n"
                               "d\tinput\t7.4000\t0.2500\n"
                               f"q\toutput\t{q_setup:.4f}\t0.4140\n")


reference("reference.tsv", 6.4)

# Sign-off reads half a nanosecond less at q than the model gives
reference("reference_tight.tsv", 5.9)

# A model in which the output has no arc
model = (folder / "slow.lib").read_text()
start = model.index('pin("q")')
(folder / "slow_untimed_q.lib").write_text(model[:start] + 'pin("q") {\n      direction : output;\n    }\n  }\n}\n')
