import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# A driver with two loads, and two spare inverters on tie cells. The ECO puts the spares between the driver and its
# second load, as a buffer.
COMPONENTS = {
    "driver": "sg13g2_inv_1 + PLACED ( 0 0 ) N",
    "load_a": "sg13g2_inv_1 + PLACED ( 20000 0 ) N",
    "load_b": "sg13g2_inv_1 + PLACED ( 40000 0 ) N",
    "spare_0": "sg13g2_inv_1 + PLACED ( 20000 3780 ) FS",
    "spare_0_tie": "sg13g2_tielo + PLACED ( 22000 3780 ) FS",
    "spare_1": "sg13g2_inv_1 + PLACED ( 24000 3780 ) FS",
    "spare_1_tie": "sg13g2_tielo + PLACED ( 26000 3780 ) FS",
}
BASE_NETS = {
    "data": "( driver Y ) ( load_a A ) ( load_b A ) + USE SIGNAL + ROUTED Metal2 ( 1000 1000 ) ( 41000 * )",
    "result": "( load_a Y ) + USE SIGNAL",
    "spare_0_low": "( spare_0_tie L_LO ) ( spare_0 A ) + USE SIGNAL + ROUTED Metal2 ( 21000 5000 ) ( 23000 * )",
    "spare_1_low": "( spare_1_tie L_LO ) ( spare_1 A ) + USE SIGNAL + ROUTED Metal2 ( 25000 5000 ) ( 27000 * )",
}
ECO_NETS = {
    "data": "( driver Y ) ( load_a A ) ( spare_0 A ) + USE SIGNAL + ROUTED Metal2 ( 1000 1000 ) ( 21000 * ) ( * 5000 )",
    "result": "( load_a Y ) + USE SIGNAL",
    "buffer_inner": "( spare_0 Y ) ( spare_1 A ) + USE SIGNAL + ROUTED Metal3 ( 21500 5000 ) ( 25000 * )",
    "buffer_out": "( spare_1 Y ) ( load_b A ) + USE SIGNAL + ROUTED Metal3 ( 25500 5000 ) ( 41000 * ) ( * 1000 )",
    "spare_0_low": "( spare_0_tie L_LO ) + USE SIGNAL",
    "spare_1_low": "( spare_1_tie L_LO ) + USE SIGNAL",
}
ECO_LIST = """# NEW NETS
net buffer_inner
net buffer_out

# PIN FROM TO
move spare_0/A spare_0_low data
move spare_0/Y - buffer_inner
move spare_1/A spare_1_low buffer_inner
move spare_1/Y - buffer_out
move load_b/A data buffer_out
"""


def def_text(nets):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 50000 10000 ) ;",
             f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"    - {instance} {text} ;" for instance, text in COMPONENTS.items()]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} {text} ;" for net, text in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_def(name, nets):
    (folder / f"{name}.def").write_text(def_text(nets))


(folder / "spare_buffer.eco").write_text(ECO_LIST)
write_def("base", BASE_NETS)
write_def("eco", ECO_NETS)

# Faults: a net that the list does not name rerouted, a tie cell left without a connection, and an ECO DEF cut off
# inside its nets. The base given as the ECO is a list that was not applied.
write_def("eco_unlisted", {**ECO_NETS, "result": "( load_a Y ) + USE SIGNAL + ROUTED Metal2 ( 21000 2000 ) ( 30000 * )"})
write_def("eco_tie_open", {name: text for name, text in ECO_NETS.items() if name != "spare_0_low"})
(folder / "eco_cut.def").write_text(def_text(ECO_NETS).split("    - buffer_out")[0])
