#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_cases.py   Writes the good and bad view check cases
# ----------------------------------------------------------------------------

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
import check_views  # noqa: E402

TOP, PORTS = check_views.read_ports(os.path.join(HERE, "views_case.sv"), 4)
DIRECTION = {name: direction for name, _, direction in PORTS}
GROUP = {name: check_views.group_of(base) for name, base, _ in PORTS}
EAST_ORDER = check_views.read_east_order(os.path.join(HERE, "views_east_order.txt"))
WIDTH, HEIGHT = 40.0, 30.0


def banner(comment, name, description):
    rule = comment + " " + "-" * 76
    return f"{rule}\n{comment} {name}   {description}\n{rule}\n\n"


def write(name, text):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(text)


# ============================================================================
# LEF
# ============================================================================

def pin_places():
    """Edge, centre and layer of each signal pin."""
    places = {}
    counters = {"west": 10.0, "north": 10.0, "south": 20.0}
    for name, _, _ in PORTS:
        edge = check_views.EDGES[GROUP[name]]
        if edge == "east":
            places[name] = ("east", 4.0 + 2.0 * EAST_ORDER.index(name), "M4")
        else:
            places[name] = (edge, counters[edge], "M4" if edge == "west" else "M5")
            counters[edge] += 2.0 if edge != "south" else 1.0
    return places


def pin_rect(edge, centre):
    if edge == "west":
        return (0.0, centre - 0.012, 0.2, centre + 0.012)
    if edge == "east":
        return (WIDTH - 0.2, centre - 0.012, WIDTH, centre + 0.012)
    if edge == "north":
        return (centre - 0.012, HEIGHT - 0.2, centre + 0.012, HEIGHT)
    return (centre - 0.012, 0.0, centre + 0.012, 0.2)


def lef(faults=()):
    places = pin_places()
    if "east_swap" in faults:
        first, second = "wgd_disp_desc[0]", "wgd_disp_desc[1]"
        places[first], places[second] = places[second], places[first]
    if "north_layer" in faults:
        edge, centre, _ = places["l2_ack_valid"]
        places["l2_ack_valid"] = (edge, centre, "M4")
    if "west_on_south" in faults:
        places["mf_db_ready"] = ("south", 36.0, "M5")

    name = "views_bad.lef" if faults else "views_good.lef"
    description = "Abstract with faults, from view_cases.py" if faults else "Good abstract, written by view_cases.py"
    lines = [banner("#", name, description).rstrip("\n"), "",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {TOP}",
             "  FOREIGN views_case 0 0 ;",
             "  CLASS CORE ;" if "class" in faults else "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {WIDTH + 1 if 'size' in faults else WIDTH:g} BY {HEIGHT:g} ;",
             "  SYMMETRY X Y ;"]
    for port, _, direction in PORTS:
        if "missing_pin" in faults and port == "axi_wdata[1]":
            continue
        if "direction" in faults and port == "irq":
            direction = "input"
        edge, centre, layer = places[port]
        rect = pin_rect(edge, centre)
        lines += [f"  PIN {port}", f"    DIRECTION {direction.upper()} ;",
                  f"    USE {'CLOCK' if GROUP[port] == 'clock' else 'SIGNAL'} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                  "    END", f"  END {port}"]
    straps = {"VDD": [5.0, 15.8], "VSS": [10.4, 21.2]}
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for index, y in enumerate(straps[supply]):
            layer = "M8" if "supply_layer" in faults and supply == "VSS" and index == 1 else "M9"
            lines += [f"      LAYER {layer} ;", f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + 1.6:.3f} ;"]
        lines += ["    END", f"  END {supply}"]
    lines.append("  OBS")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        if layer == "M3" and "obs_missing" in faults:
            continue
        lines.append(f"    LAYER {layer} ;")
        if layer == "M3":
            lines += [f"      RECT 0.000 0.000 {WIDTH:.3f} 15.000 ;", f"      RECT 0.000 15.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
        elif layer == "M5":
            # Cut back around the south pins, within the pin clearance
            lines += [f"      RECT 0.000 0.600 {WIDTH:.3f} {HEIGHT:.3f} ;", "      RECT 0.000 0.000 19.500 0.600 ;",
                      f"      RECT 33.500 0.000 {WIDTH:.3f} 0.600 ;"]
        elif layer == "M6" and "obs_hole" in faults:
            lines += [f"      RECT 0.000 0.000 {WIDTH:.3f} 14.000 ;", f"      RECT 0.000 16.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
        else:
            lines.append(f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", f"END {TOP}", "", "END LIBRARY", ""]
    return "\n".join(lines)


# ============================================================================
# Liberty
# ============================================================================

# Arc values in ps at the slow corner, scaled at the others
CORNER_SCALE = {"ss": 1.0, "tt": 0.8, "ff": 0.6}
INSERTION    = {"clk": (180.0, 220.0), "ctrl_clk": (150.0, 190.0)}
SETUP        = {"east": 60.0, "west": 200.0, "north": 150.0, "south": 300.0, "reset": 50.0, "scan": 100.0}
HOLD         = {"east": 150.0, "west": 150.0, "north": 150.0, "south": 120.0, "reset": 100.0, "scan": 100.0}
CLOCK_OUT    = {"east": 420.0, "west": 500.0, "north": 450.0, "south": 600.0}
LOADS        = [1.44, 2.88, 5.76, 11.52]


def scalar(kind, value, unit):
    return [f"\t{kind}(scalar) {{", f'          values("{value / unit:.5f}");', "\t}"]


def load_table(kind, value, unit):
    values = ", ".join(f"{(value + 2.0 * (load - 5.0)) / unit:.5f}" for load in LOADS)
    return [f"\t{kind}(template_1) {{", f'          values("{values}");', "\t}"]


def timing(related, kind, tables):
    lines = ["      timing() {"]
    if related:
        lines.append(f'        related_pin : "{related}";')
    lines.append(f"        timing_type : {kind};")
    for table in tables:
        lines += ["  " + line for line in table]
    return lines + ["      }"]


def pin_lines(port, corner, unit, faults):
    scale = CORNER_SCALE[corner]
    group = GROUP[port]
    direction = DIRECTION[port]
    if "direction" in faults and port == "irq":
        direction = "input"
    lines = [f'    pin("{port}") {{', f"      direction : {direction};"]
    if group == "clock" and not ("clock_flag" in faults and port == "ctrl_clk"):
        lines.append("      clock : true;")
    lines.append("      capacitance : 0.6000;")
    if group == "clock":
        low, high = INSERTION[port]
        # write_timing_model puts the clock-tree arcs on the clock pin with no
        # related pin; a fault relates one to the other clock
        related = "ctrl_clk" if "insertion_related" in faults and port == "clk" else None
        lines += timing(related, "min_clock_tree_path",
                        [scalar("cell_rise", low * scale, unit), scalar("cell_fall", low * scale, unit)])
        if not ("no_insertion" in faults and port == "ctrl_clk"):
            lines += timing(None, "max_clock_tree_path",
                            [scalar("cell_rise", high * scale, unit), scalar("cell_fall", high * scale, unit)])
        return lines + ["    }"]
    clock = check_views.clock_of(port.split("[")[0])
    if port in (TIED, TIED_BUFFERED, UNLOADED):
        return lines + ["    }"]
    if group == "scan":
        if port == "scan_in[0]":
            clock = "clk"
        elif port != "scan_in[1]":
            return lines + ["    }"]
    if "wrong_clock" in faults and port == "l2_ack_valid":
        clock = "ctrl_clk"
    if direction == "input":
        setup = SETUP[group]
        hold = HOLD[group]
        if "hold_over" in faults and port == "mf_db_queue[0]":
            hold = 300.0
        setup_kind = "setup_falling" if "falling" in faults and port == "wgd_cpl_id[1]" else "setup_rising"
        lines += timing(clock, setup_kind, [scalar("rise_constraint", setup * scale, unit),
                                            scalar("fall_constraint", (setup - 10.0) * scale, unit)])
        if group != "reset" and not ("no_hold" in faults and port == "mf_db_valid"):
            lines += timing(clock, "hold_rising", [scalar("rise_constraint", hold * scale, unit),
                                                   scalar("fall_constraint", (hold - 10.0) * scale, unit)])
    else:
        delay = CLOCK_OUT[group]
        if "setup_over" in faults and port == "wgd_disp_desc[0]":
            delay = 800.0
        lines += timing(clock, "rising_edge", [load_table("cell_rise", delay * scale, unit),
                                               load_table("rise_transition", 20.0 * scale, unit),
                                               load_table("cell_fall", (delay - 20.0) * scale, unit),
                                               load_table("fall_transition", 18.0 * scale, unit)])
    return lines + ["    }"]


def liberty(corner, name, description, faults=()):
    unit = 1000.0 if corner == "ff" else 1.0
    cell = "views_case_model" if "cell_name" in faults else TOP
    rule = "-" * 76
    lines = [f"/* {rule}", f"   {name}   {description}", f"   {rule} */", ""]
    lines += [f"library ({TOP}_{corner}) {{",
              '  comment                        : "";',
              "  delay_model                    : table_lookup;",
              "  simulation                     : false;",
              "  capacitive_load_unit (1,ff);",
              "  leakage_power_unit             : 1pW;",
              '  current_unit                   : "1A";',
              '  pulling_resistance_unit        : "1kohm";',
              f'  time_unit                      : "1{"ns" if unit == 1000.0 else "ps"}";',
              '  voltage_unit                   : "1v";',
              "  library_features(report_delay_calculation);",
              "",
              "  lu_table_template(template_1) {",
              "    variable_1 : total_output_net_capacitance;",
              '    index_1("' + ", ".join(f"{load:.5f}" for load in LOADS) + '");',
              "  }"]
    buses = {}
    for port, base, _ in PORTS:
        if "[" in port:
            buses.setdefault(base, []).append(port)
    for base, bits in buses.items():
        indexes = [int(bit.split("[")[1].rstrip("]")) for bit in bits]
        lines += [f'  type ("{base}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {indexes[0]};", f"    bit_to : {indexes[-1]};", "  }"]
    lines += ["", f'  cell ("{cell}") {{', "    area : 1200.000 ", "    is_macro_cell : true;",
              "    interface_timing : true;"]
    done = set()
    for port, base, direction in PORTS:
        if base in done:
            continue
        if "missing_pin" in faults and port == "axi_wdata[1]":
            continue
        if "[" not in port:
            lines += pin_lines(port, corner, unit, faults)
            continue
        done.add(base)
        lines += [f'    bus("{base}") {{', f"      bus_type : {base};", f"      direction : {direction};"]
        for bit in buses[base]:
            if "missing_pin" in faults and bit == "axi_wdata[1]":
                continue
            lines += ["  " + line for line in pin_lines(bit, corner, unit, faults)]
        lines.append("    }")
    if "unbalanced" in faults:
        lines.append('    pin("spare") {')
    lines += ["  }", "}", ""]
    return "\n".join(lines)


# ============================================================================
# SDC
# ============================================================================

def port_list(names):
    return "[get_ports {" + " ".join(names) + "}]"


def sdc(mode, name, description, faults=()):
    periods = check_views.PERIODS[mode]
    lines = [banner("#", name, description).rstrip("\n"), "", f"current_design {TOP}", ""]
    lines += ["# Clocks"]
    for clock, period in periods.items():
        if "period" in faults and clock == "ctrl_clk":
            period = 2000.0
        lines.append(f"create_clock -name {clock} -period {period:.4f} [get_ports {{{clock}}}]")
    for clock in periods:
        lines += [f"set_propagated_clock [get_clocks {{{clock}}}]",
                  f"set_clock_uncertainty -setup 30.0000 [get_clocks {{{clock}}}]",
                  f"set_clock_uncertainty -hold 8.0000 [get_clocks {{{clock}}}]"]
    if mode == "func":
        lines += ["set_clock_latency -source -min -20.0000 [get_clocks {ctrl_clk}]",
                  "set_clock_latency -source -max 20.0000 [get_clocks {ctrl_clk}]"]
    lines += ["", "# Port delays"]
    for port, base, direction in PORTS:
        want = check_views.expected_delays(mode, port, base)
        if want is None:
            continue
        clock, high, low = want
        if "delay" in faults and port == "wgd_credit_valid":
            high = 700.0
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        reference = "" if GROUP[port] == "reset" else \
            f" -reference_pin [get_pins {{u_port_{'core' if clock == 'clk' else 'ctrl'}/sample_reg/CLK}}]"
        for side, value in (("max", high), ("min", low)):
            lines.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}]{reference} -{side} -add_delay "
                         f"[get_ports {{{port}}}]")
    lines += ["", "# Loads"]
    for port, _, _ in PORTS:
        load = 10.0 if "load" in faults and port == "irq" else 5.0
        lines.append(f"set_load -pin_load {load:.4f} [get_ports {{{port}}}]")
    lines += ["", "# Derates",
              "set_timing_derate -early -cell_delay 0.9500",
              "set_timing_derate -late -cell_delay 1.0500",
              "set_timing_derate -early -cell_delay 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]",
              "set_timing_derate -late -cell_delay 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]", ""]
    lines += ["# Scan enable", f"set_case_analysis {0 if mode == 'func' else 1} [get_ports {{scan_en}}]", ""]
    if "variable" in faults:
        lines += ["# East ports", "set east [get_ports {wgd_*}]", "set_load -pin_load 5.0000 $east", ""]
    lines += ["# rst_n is asserted asynchronously and sampled only by the core reset",
              "# synchronizer, so its wire is held to one clk period and hold is not checked.",
              "set_max_delay 1111.0000 -ignore_clock_latency -from [get_ports {rst_n}]",
              "set_false_path -hold -from [get_ports {rst_n}]", "",
              "# ctrl_rst_n is asserted asynchronously and sampled only by the control reset",
              "# synchronizer, so its wire is held to one ctrl_clk period.",
              "set_max_delay 2222.0000 -ignore_clock_latency -from [get_ports {ctrl_rst_n}]",
              "set_false_path -hold -from [get_ports {ctrl_rst_n}]", ""]
    if mode == "func":
        lines += ["# A flop ignores SI while scan_en is low, so scan_in starts no functional",
                  "# path; it is bound to one ctrl_clk period instead of a port budget.",
                  "set_max_delay\\", "    -ignore_clock_latency\\",
                  "    -from [list [get_ports {scan_in[0]}]\\", "           [get_ports {scan_in[1]}]] 2222.0000", ""]
    if "internal" in faults:
        lines += ["# The interrupt register's output is a level that software polls, so",
                  "# its path to the pin has no single-cycle requirement.",
                  "set_false_path -from [get_pins {u_regs/irq_reg/CLK}] -to [get_ports {irq}]", ""]
    if "no_reason" in faults:
        lines += ["set_multicycle_path 2 -setup -to [get_ports {axi_awready}]", ""]
    return "\n".join(lines)


# ============================================================================
# Netlist
# ============================================================================

# A flop on every port, except two tied outputs and an unloaded input, which
# the models carry without arcs. One tie drives its port through a buffer and
# an inverter, as the final netlist buffers a tied output.
TIED          = "sig_req_addr[3]"
TIED_BUFFERED = "wgd_disp_desc[1]"
UNLOADED      = "mf_db_queue[1]"


def netlist(name, description, faults=()):
    inputs = [port for port, _, direction in PORTS if direction == "input"]
    outputs = [port for port, _, direction in PORTS if direction == "output"]
    bases = []
    for _, base, _ in PORTS:
        if base not in bases:
            bases.append(base)
    rule = "-" * 76
    lines = [f"// {rule}", f"// {name}   {description}", f"// {rule}", "",
             f"module {TOP} ({', '.join(bases)});"]
    for base in bases:
        bits = [port for port, port_base, _ in PORTS if port_base == base]
        width = ""
        if "[" in bits[0]:
            indexes = [int(bit.split("[")[1].rstrip("]")) for bit in bits]
            width = f"[{indexes[0]}:{indexes[-1]}] "
        lines.append(f"  {DIRECTION[bits[0]]} {width}{base};")
    lines.append("")
    for index, port in enumerate(inputs):
        if port in ("clk", "ctrl_clk") or port == UNLOADED:
            continue
        clock = "clk" if GROUP[port] != "south" else "ctrl_clk"
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\in_{index}_reg  (.CLK({clock}), .D({port}), .QN(in_{index}));")
    for index, port in enumerate(outputs):
        if port == TIED and "tied_driven" not in faults:
            lines.append(f"  TIELOx1_ASAP7_75t_L tie_{index} (.L({port}));")
            continue
        if port == TIED_BUFFERED:
            # With the fault, the buffer's input comes from a flop, not a tie
            if "tied_driven" in faults:
                lines.append(f"  DFFHQNx1_ASAP7_75t_L \\out_{index}_reg  (.CLK(clk), .D(out_{index}), .QN(tie_{index}_net));")
            else:
                lines.append(f"  TIEHIx1_ASAP7_75t_L tie_{index} (.H(tie_{index}_net));")
            lines.append(f"  INVx1_ASAP7_75t_L tie_{index}_inverter (.A(tie_{index}_net), .Y(tie_{index}_inverted));")
            lines.append(f"  BUFx2_ASAP7_75t_L tie_{index}_buffer (.A(tie_{index}_inverted), .Y({port}));")
            continue
        clock = "clk" if GROUP[port] != "south" else "ctrl_clk"
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\out_{index}_reg  (.CLK({clock}), .D(out_{index}), .QN({port}));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# ============================================================================
# Cases
# ============================================================================

def main():
    write("views_good.v", netlist("views_good.v", "Good netlist, written by view_cases.py"))
    write("views_bad.v", netlist("views_bad.v", "Netlist driving the tied outputs, from view_cases.py",
                                 ("tied_driven",)))
    write("views_good.lef", lef())
    write("views_bad.lef", lef(("east_swap", "supply_layer", "north_layer", "west_on_south", "missing_pin",
                                "size", "obs_missing", "obs_hole", "direction", "class")))
    for corner in check_views.CORNERS:
        write(f"views_good_{corner}.lib",
              liberty(corner, f"views_good_{corner}.lib", "Good timing model, written by view_cases.py"))
    write("views_bad_ss.lib", liberty("ss", "views_bad_ss.lib", "Slow model with faults, from view_cases.py",
                                      ("setup_over", "missing_pin", "direction", "clock_flag", "wrong_clock",
                                       "no_hold")))
    write("views_bad_ff.lib", liberty("ff", "views_bad_ff.lib", "Fast model with faults, from view_cases.py",
                                      ("hold_over", "no_insertion", "falling", "insertion_related")))
    write("views_bad_tt.lib", liberty("tt", "views_bad_tt.lib", "Typical model of another cell, from view_cases.py",
                                      ("cell_name",)))
    write("views_unparsed.lib", liberty("ff", "views_unparsed.lib", "Fast model left unclosed, from view_cases.py",
                                        ("unbalanced",)))
    for mode in check_views.MODES:
        write(f"views_good.{mode}.sdc", sdc(mode, f"views_good.{mode}.sdc", "Good constraints, written by view_cases.py"))
    write("views_bad.func.sdc", sdc("func", "views_bad.func.sdc", "Functional constraints with faults, from view_cases.py",
                                    ("period", "delay", "load", "internal", "no_reason")))
    write("views_unparsed.sdc", sdc("shift", "views_unparsed.sdc", "Shift constraints with a variable, from view_cases.py",
                                    ("variable",)))


if __name__ == "__main__":
    main()
