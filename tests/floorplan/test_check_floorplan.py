"""Good and bad layouts for scripts/check_floorplan.py."""

import contextlib
import io
import os
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_floorplan  # noqa: E402

LEF = """SITE CoreSite
    CLASS CORE ;
    SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
END sg13g2_sdfrbpq_1

MACRO sg13g2_buf_2
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
END sg13g2_buf_2

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
END sg13g2_inv_1

MACRO RAM
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
END RAM
"""

SETTINGS = """set utilization 0.52
set die_aspect 1.40
set die_width 210.0
set die_height 150.0
set core_margin_x 20.16
set core_margin_y 22.68
set site CoreSite
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set macro_halo 20.0
set macro_edge_clearance 40.0
set record_slots {
    u_ram RAM R0
}
set bottom_west_slots {}
set bottom_east_slots {}
set scan_chains 2
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}
set scan_data_pin SCD
set scan_in_port scan_in
set scan_out_port scan_out
"""

# Die 210 x 150 um, core 20.16 to 189.84 by 22.68 to 127.32, 17755 um2, of which 52% is 9233 um2:
# the macro 2400, 16 flops 1016, 2 buffers 18 and 1065 inverters 5799.
PINS = [
    ("s_axis_tdata[0]", 0, 60),
    ("raw_in[0]", 0, 75),
    ("raw_out[0]", 210, 75),
    ("m_axis_tvalid", 210, 60),
    ("clk", 30, 150),
    ("rst_n", 35, 150),
    ("scan_en", 40, 150),
    ("scan_in[0]", 45, 150),
    ("scan_in[1]", 50, 150),
    ("scan_out[0]", 55, 150),
    ("scan_out[1]", 60, 150),
]


def layout(die=(210, 150), macro=(129.84, 87.32, "N"), chains=((0, 8), (8, 16)), flop_spot=None,
           pin_spots=None, extra_cells=None, routed_layer=None):
    """DEF text of a small block: one macro, 16 scan flops in two chains, inverters as filler."""
    scale = 1000
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", f"UNITS DISTANCE MICRONS {scale} ;",
             f"DIEAREA ( 0 0 ) ( {int(die[0] * scale)} {int(die[1] * scale)} ) ;"]
    components = [f"- u_ram RAM + FIRM ( {int(macro[0] * scale)} {int(macro[1] * scale)} ) {macro[2]} ;"]
    for i in range(16):
        x, y = (flop_spot if (flop_spot and i == 0) else (22 + (i % 2) * 17, 24 + (i // 2) * 3.78))
        components.append(f"- f{i} sg13g2_sdfrbpq_1 + PLACED ( {int(x * scale)} {int(y * scale)} ) N ;")
    for chain in range(2):
        components.append(f"- b{chain} sg13g2_buf_2 + PLACED ( {int((60 + chain * 3) * scale)} 24000 ) N ;")
    fillers = extra_cells if extra_cells is not None else 1065
    for i in range(fillers):
        components.append(f"- n{i} sg13g2_inv_1 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    pins = []
    spots = dict((name, (x, y)) for name, x, y in PINS)
    spots.update(pin_spots or {})
    for name, (x, y) in spots.items():
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 -100 ) ( 100 100 )"
                    f" + PLACED ( {int(x * scale)} {int(y * scale)} ) N ;")
    lines.append(f"PINS {len(pins)} ;")
    lines += pins
    lines.append("END PINS")
    nets = []
    for chain, (first, last) in enumerate(chains):
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( f{first} SCD ) ;")
        for i in range(first, last - 1):
            route = f" + ROUTED {routed_layer} ( 0 0 ) ( 100 0 )" if routed_layer and i == 0 else ""
            nets.append(f"- q{i} ( f{i} Q ) ( f{i + 1} SCD ){route} ;")
        nets.append(f"- q{last - 1} ( f{last - 1} Q ) ( b{chain} A ) ;")
        nets.append(f"- scan_out[{chain}] ( b{chain} X ) ( PIN scan_out[{chain}] ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


class CheckFloorplanTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.lef = self.write("cells.lef", LEF)
        self.settings = self.write("settings.tcl", SETTINGS)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_check(self, placed_text, final_text=None):
        placed = self.write("placed.def", placed_text)
        final = self.write("final.def", final_text if final_text is not None else placed_text)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check_floorplan.main(["--settings", self.settings, "--placed", placed, "--final", final,
                                           "--lef", self.lef])
        return status, output.getvalue()

    def assert_fails(self, text, message):
        status, output = self.run_check(text)
        self.assertEqual(status, 1, output)
        self.assertIn(message, output)

    def test_good_layout_passes(self):
        status, output = self.run_check(layout())
        self.assertEqual(status, 0, output)
        self.assertIn("FIGURE chain_lengths 8 8", output)

    def test_rotated_macro(self):
        self.assert_fails(layout(macro=(129.84, 87.32, "FE")), "not R0 or MX")

    def test_macro_near_core_edge(self):
        self.assert_fails(layout(macro=(119.84, 87.32, "N")), "from a core edge")

    def test_cell_in_halo(self):
        self.assert_fails(layout(flop_spot=(120.0, 80.0)), "inside the halo of u_ram")

    def test_pin_on_wrong_edge(self):
        self.assert_fails(layout(pin_spots={"raw_out[0]": (0, 90)}), "raw_out[0] is on the west edge")

    def test_pixels_above_pass_through(self):
        self.assert_fails(layout(pin_spots={"s_axis_tdata[0]": (0, 90)}), "pixel pins are not all below raw_in")

    def test_unbalanced_chains(self):
        self.assert_fails(layout(chains=((0, 10), (10, 16))), "differ by more than one")

    def test_wrong_aspect(self):
        self.assert_fails(layout(die=(225, 150)), "die aspect")

    def test_moved_die(self):
        self.assert_fails(layout(die=(211.0, 150.7)), "fixed at 210.00 x 150.00 um")

    def test_overfull_core(self):
        self.assert_fails(layout(extra_cells=2000), "utilization")

    def test_route_above_metal5(self):
        self.assert_fails(layout(routed_layer="TopMetal1"), "routed on TopMetal1")

    def test_missing_layout_fails(self):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check_floorplan.main(["--settings", self.settings, "--placed", "/nonexistent.def",
                                           "--final", "/nonexistent.def", "--lef", self.lef])
        self.assertEqual(status, 1)
        self.assertIn("not found", output.getvalue())

    def test_flow_settings_are_readable(self):
        settings = check_floorplan.read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
        for name in ("utilization", "die_aspect", "die_width", "die_height", "core_margin_x",
                     "core_margin_y", "macro_halo", "macro_edge_clearance",
                     "scan_chains"):
            check_floorplan.number(settings, name)
        self.assertEqual(settings["signal_layers"], "Metal2-Metal5")
        self.assertEqual(len(settings["record_slots"]), 12)
        self.assertEqual(len(settings["scan_twins"]) % 2, 0)


if __name__ == "__main__":
    unittest.main()
