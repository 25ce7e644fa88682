# ------------------------------------------------------------------
# spare_case.py    generates the spare check's small placed DEF
# ------------------------------------------------------------------

import sys

UNITS = 1000
SITE = 54
ROW_HEIGHT = 270
MARGIN = 2160
SITES = 926
ROWS = 111
TILE = 20000

# Tiles 0,0 1,0 1,1 and 2,1 hold logic. Tile 2,0 holds only tap, fill,
# decap and tie cells, and tile 0,1 holds a group but no logic.
GROUP_TILES = ((0, 0), (1, 0), (1, 1), (2, 1), (0, 1))

# name, master, tile, offset in um within the tile, row within the tile
LOGIC = (("u_ingress.valid_q$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", (0, 0), 11.0, 40),
         ("_000101_", "INVx1_ASAP7_75t_R", (0, 0), 14.0, 41),
         ("clkbuf_0_clk_pipe", "BUFx4f_ASAP7_75t_R", (1, 0), 10.0, 30),
         ("clkbuf_leaf_0_clk_pipe", "BUFx4f_ASAP7_75t_R", (1, 0), 10.0, 50),
         ("_000102_", "AND2x2_ASAP7_75t_R", (1, 0), 14.0, 50),
         ("u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", (1, 1), 12.0, 20),
         ("u_lane0.u_gate.u_icg", "ICGx1_ASAP7_75t_R", (1, 1), 6.0, 20),
         ("clkbuf_0_clk_ring", "BUFx4f_ASAP7_75t_R", (2, 1), 6.0, 10),
         ("u_ring.node_valid$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", (2, 1), 6.0, 20),
         ("_000103_", "NAND2xp5_ASAP7_75t_R", (2, 1), 8.0, 22),
         ("TAP_1", "TAPCELL_ASAP7_75t_R", (2, 0), 0.5, 10),
         ("FILLER_10_2", "FILLERxp5_ASAP7_75t_R", (2, 0), 3.0, 10),
         ("FILLER_10_7", "DECAPx2_ASAP7_75t_R", (2, 0), 4.0, 10),
         ("tie_high1", "TIEHIx1_ASAP7_75t_R", (2, 0), 6.0, 12))

# role, master, input pins tied low
SPARES = (("inv0", "INVx2_ASAP7_75t_R", "A"),
          ("inv1", "INVx2_ASAP7_75t_R", "A"),
          ("nand0", "NAND2x1_ASAP7_75t_R", "A B"),
          ("nand1", "NAND2x1_ASAP7_75t_R", "A B"),
          ("nor0", "NOR2x1_ASAP7_75t_R", "A B"),
          ("nor1", "NOR2x1_ASAP7_75t_R", "A B"),
          ("aoi", "AOI22xp5_ASAP7_75t_R", "A1 A2 B1 B2"),
          ("oai", "OAI22xp5_ASAP7_75t_R", "A1 A2 B1 B2"),
          ("buf", "BUFx2_ASAP7_75t_R", "A"),
          ("flop", "SDFHx1_ASAP7_75t_R", "D SE SI"),
          ("tie", "TIELOx1_ASAP7_75t_R", ""))

# Spare flops of the gated tiles take the gated leaf.
SPARE_CLOCK = {(1, 1): "clknet_gated_lane0", (2, 1): "clknet_gated_lane0"}

NETS = (("clk_pipe", "( PIN clk_pipe ) ( clkbuf_0_clk_pipe A )"),
        ("clk_ring", "( PIN clk_ring ) ( clkbuf_0_clk_ring A )"),
        ("clknet_0_clk_pipe", "( clkbuf_0_clk_pipe Y ) ( clkbuf_leaf_0_clk_pipe A ) ( u_lane0.u_gate.u_icg CLK )"),
        ("clknet_leaf_0_clk_pipe", "( clkbuf_leaf_0_clk_pipe Y ) ( u_ingress.valid_q$_SDFF_PP0_ CLK )"),
        ("clknet_gated_lane0", "( u_lane0.u_gate.u_icg GCLK ) ( u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_ CLK )"),
        ("clknet_0_clk_ring", "( clkbuf_0_clk_ring Y ) ( u_ring.node_valid$_DFF_P_ CLK )"),
        ("scan_en", "( PIN scan_en ) ( u_ingress.valid_q$_SDFF_PP0_ SE ) ( u_lane0.u_gate.u_icg SE )\n"
                    "      ( u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_ SE )"),
        ("wr_valid", "( PIN wr_valid ) ( _000102_ A ) ( _000102_ B )"),
        ("_000001_", "( _000102_ Y ) ( u_ingress.valid_q$_SDFF_PP0_ D ) ( u_ingress.valid_q$_SDFF_PP0_ SI )"),
        ("_000002_", "( u_ingress.valid_q$_SDFF_PP0_ QN ) ( _000101_ A ) ( u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_ SI )"),
        ("_000003_", "( _000101_ Y ) ( u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_ D ) ( u_ring.node_valid$_DFF_P_ D )"),
        ("_000004_", "( u_ring.node_valid$_DFF_P_ QN ) ( _000103_ A ) ( _000103_ B )"),
        ("_000005_", "( _000103_ Y ) ( u_lane0.u_gate.u_icg ENA )"),
        ("pipe0_wr_valid", "( PIN pipe0_wr_valid ) ( u_lane0.u_link.pipe_wr_valid$_SDFF_PP0_ QN )"))

PINS = (("clk_pipe", "INPUT", 0, 10000),
        ("clk_ring", "INPUT", 0, 20000),
        ("scan_en", "INPUT", 0, 12000),
        ("wr_valid", "INPUT", 0, 14000),
        ("pipe0_wr_valid", "OUTPUT", 30000, 34290))


def place(tile, offset, row):
    sites = (tile[0] * TILE + round(offset * UNITS)) // SITE
    row += tile[1] * TILE // ROW_HEIGHT + 1
    return MARGIN + sites * SITE, MARGIN + row * ROW_HEIGHT, "FS" if row % 2 else "N"


def component(name, master, location):
    return "    - %s %s + PLACED ( %d %d ) %s ;" % ((name, master) + location)


lines = ["VERSION 5.8 ;",
         'DIVIDERCHAR "/" ;',
         'BUSBITCHARS "[]" ;',
         "DESIGN tbe ;",
         "UNITS DISTANCE MICRONS %d ;" % UNITS,
         "DIEAREA ( 0 0 ) ( %d %d ) ;" % (2 * MARGIN + SITES * SITE, 2 * MARGIN + ROWS * ROW_HEIGHT)]
for row in range(ROWS):
    lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;"
                 % (row, MARGIN, MARGIN + row * ROW_HEIGHT, "FS" if row % 2 else "N", SITES, SITE))

# ==================================================================
# Components
# ==================================================================

cells = [component(name, master, place(tile, offset, row)) for name, master, tile, offset, row in LOGIC]
for tile in GROUP_TILES:
    for index, (role, master, _) in enumerate(SPARES):
        location = place(tile, 0.5 + 1.5 * (index % 6), 4 + index // 6)
        cells.append(component("spare_%d_%d_%s" % (tile + (role,)), master, location))
lines.append("COMPONENTS %d ;" % len(cells))
lines += cells
lines.append("END COMPONENTS")

lines.append("PINS %d ;" % len(PINS))
for name, direction, x, y in PINS:
    lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PLACED ( %d %d ) N ;"
                 % (name, name, direction, x, y))
lines.append("END PINS")

# ==================================================================
# Nets
# ==================================================================

# Every net of the logic gets a stub route, as a routed DEF has one.
nets = []
for name, pins in NETS:
    if name in SPARE_CLOCK.values():
        pins += "".join(" ( spare_%d_%d_flop CLK )" % tile for tile in GROUP_TILES if SPARE_CLOCK.get(tile) == name)
    elif name == "clknet_leaf_0_clk_pipe":
        pins += "".join(" ( spare_%d_%d_flop CLK )" % tile for tile in GROUP_TILES if tile not in SPARE_CLOCK)
    use = " + USE CLOCK" if name.startswith("clk") else " + USE SIGNAL"
    nets.append("    - %s %s%s\n      + ROUTED M2 ( 2160 2160 ) ( 4000 * ) ;" % (name, pins, use))
for tile in GROUP_TILES:
    prefix = "spare_%d_%d_" % tile
    pins = ["( %stie L )" % prefix]
    pins += ["( %s%s %s )" % (prefix, role, pin) for role, _, inputs in SPARES for pin in inputs.split()]
    nets.append("    - %slow %s\n      %s + USE SIGNAL ;" % (prefix, " ".join(pins[:8]), " ".join(pins[8:])))

# One open output as a net of its own, as the router may leave it
nets.append("    - spare_0_0_inv0_y ( spare_0_0_inv0 Y ) + USE SIGNAL ;")
lines.append("NETS %d ;" % len(nets))
lines += nets
lines.append("END NETS")
lines.append("END DESIGN")

output = open(sys.argv[1], "w") if len(sys.argv) > 1 else sys.stdout
output.write("\n".join(lines) + "\n")
