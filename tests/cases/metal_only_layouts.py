import pathlib
import sys

import klayout.db as db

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


def write_def(name, components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 50000 10000 ) ;",
             "PINS 0 ;", "END PINS", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {instance} {text} ;" for instance, text in components.items()]
    lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} {text} ;" for net, text in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    (folder / f"{name}.def").write_text("\n".join(lines) + "\n")


def write_gds(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    for layer, datatype, left, bottom, right, top_edge in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(str(folder / f"{name}.gds"))


# Activ, GatPoly and Cont of the seven cells; Metal2 and Metal3 wires
FRONT_END = [(layer, 0, x, y, x + 1.5, y + 3) for layer in (1, 5, 6)
             for x, y in ((0, 0), (20, 0), (40, 0), (20, 3.78), (22, 3.78), (24, 3.78), (26, 3.78))]
BASE_WIRES = [(10, 0, 1, 0.9, 41, 1.1), (10, 0, 21, 4.9, 23, 5.1), (10, 0, 25, 4.9, 27, 5.1)]
ECO_WIRES = [(10, 0, 1, 0.9, 21, 1.1), (10, 0, 20.9, 1, 21.1, 5), (30, 0, 21.5, 4.9, 25, 5.1), (30, 0, 25.5, 4.9, 41, 5.1)]

(folder / "spare_buffer.eco").write_text(ECO_LIST)
write_def("base", COMPONENTS, BASE_NETS)
write_def("eco", COMPONENTS, ECO_NETS)
write_gds("base", FRONT_END + BASE_WIRES)
write_gds("eco", FRONT_END + ECO_WIRES)

# Faults: a load cell moved by one site, a net that the list does not name rerouted, a tie cell left without a
# connection, and one more Activ shape
write_def("eco_moved", {**COMPONENTS, "load_a": "sg13g2_inv_1 + PLACED ( 20480 0 ) N"}, ECO_NETS)
write_def("eco_unlisted", COMPONENTS, {**ECO_NETS, "result": "( load_a Y ) + USE SIGNAL + ROUTED Metal2 ( 21000 2000 ) ( 30000 * )"})
write_def("eco_tie_open", COMPONENTS, {name: text for name, text in ECO_NETS.items() if name != "spare_0_low"})
write_gds("eco_activ", FRONT_END + ECO_WIRES + [(1, 0, 30, 0, 31, 2)])
