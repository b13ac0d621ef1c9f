import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# NETLIST AND ABSTRACT
(folder / "block.v").write_text("""module block (clk, d, q);
 input clk;
 input d;
 output q;
 sg13g2_dfrbpq_1 state (.CLK(clk), .D(d), .Q(q), .RESET_B(1'b1));
endmodule
""")

pins = "".join(f"""  PIN {name}
    DIRECTION {way} ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 {offset} 0.2 {offset + 0.2} ;
    END
  END {name}
""" for name, way, offset in (("clk", "INPUT", 1), ("d", "INPUT", 2), ("q", "OUTPUT", 3)))
(folder / "block.lef").write_text(f"""VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
{pins}END block
END LIBRARY
""")


# TIMING MODELS
def liberty(name, delay, drop=""):
    arcs = {
        "clk": """direction : input; clock : true;
      timing() { related_pin : "clk"; timing_type : minimum_period; rise_constraint(scalar) { values("1.0"); } }""",
        "d": """direction : input;
      timing() { related_pin : "clk"; timing_type : setup_rising; rise_constraint(scalar) { values("0.2"); } }
      timing() { related_pin : "clk"; timing_type : hold_rising; rise_constraint(scalar) { values("0.05"); } }""",
        "q": f"""direction : output;
      timing() {{ related_pin : "clk"; timing_type : rising_edge;
        cell_rise(scalar) {{ values("{delay}"); }} cell_fall(scalar) {{ values("{delay}"); }} }}""",
    }
    pins = "".join(f"    pin(\"{pin}\") {{\n      {body}\n    }}\n" for pin, body in arcs.items() if pin != drop)
    (folder / f"{name}.lib").write_text(f"library ({name}) {{\n  time_unit : \"1ns\";\n  cell (\"block\") {{\n{pins}  }}\n}}\n")


liberty("slow", 0.9)
liberty("typical", 0.6)
liberty("fast", 0.4)

# One port left out
liberty("fast_without_q", 0.4, drop="q")

# Corners swapped
liberty("fast_slower", 1.2)
