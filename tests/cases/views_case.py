# Hand-made view folders for check_views.py

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))

import outline

FAULTS = {
    "good": "the L with every pin in order, SS and FF models of their own",
    "notch_obstruction": "an M5 obstruction reaching into the notch",
    "axi_core_clk": "axi_awvalid timed against core_clk in the SS model",
    "same_corner": "the FF model written with the SS figures",
    "pin_order": "qry_data[3] and qry_data[4] exchanged on the notch edge",
    "budget": "qry_data[7] needing 400 ps of setup at SS",
    "missing_fast": "no FF model",
    "func_scan_free": "a func SDC with scan_en free and a false path from it, as the flow's own constraints have",
    "models_driver": "a models' SDC that keeps set_driving_cell",
}

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CORNER_FIGURES = {
    "slow": {"voltage": 0.63, "temperature": 100, "setup": 120.0, "hold": -20.0, "output": 210.0, "core": 250.0, "cfg": 248.0},
    "fast": {"voltage": 0.77, "temperature": 0, "setup": 45.0, "hold": 5.0, "output": 95.0, "core": 120.0, "cfg": 119.0},
}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pin_lists():
    axi = (["axi_awvalid", "axi_awready"] + bus("axi_awaddr", 12) + ["axi_wvalid", "axi_wready"] + bus("axi_wdata", 32)
           + bus("axi_wstrb", 4) + ["axi_bvalid", "axi_bready"] + bus("axi_bresp", 2) + ["axi_arvalid", "axi_arready"]
           + bus("axi_araddr", 12) + ["axi_rvalid", "axi_rready"] + bus("axi_rdata", 32) + bus("axi_rresp", 2))
    return {
        "notch_vertical": (["qry_valid", "qry_ready"] + bus("qry_data", 256), ("M4", "M6")),
        "notch_horizontal": (["pw_valid", "pw_ready"] + bus("pw_slot", 11) + bus("pw_point", 48), ("M5", "M3")),
        "left": (["nrm_valid", "nrm_ready"] + bus("nrm_data", 64), ("M4", "M6")),
        "bottom": (bus("scan_in", 8) + bus("scan_out", 8) + ["scan_en", "axi_aresetn"] + axi
                   + ["cfg_clk", "core_rst_n", "core_clk"], ("M5", "M3")),
    }


OUTPUTS = {"qry_ready", "pw_ready", "nrm_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"}


def is_output(name):
    base = name.split("[")[0]
    return name in OUTPUTS or base in ("nrm_data", "scan_out", "axi_bresp", "axi_rdata", "axi_rresp")


def write_lef(path, shape, fault):
    notch_x, notch_y = shape["notch_x"], shape["notch_y"]
    width, height = shape["width"], shape["height"]
    spans = {"notch_vertical": (notch_y + 1.0, height - 1.0), "notch_horizontal": (notch_x + 1.0, width - 1.0),
             "left": (height / 2 - 20.0, height / 2 + 20.0), "bottom": (8.0, 120.0)}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO natrolite_sne", "  FOREIGN natrolite_sne 0 0 ;", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;"]
    for net, use, x in (("VDD", "POWER", 5.0), ("VSS", "GROUND", 8.6)):
        lines += [f"  PIN {net}", f"    USE {use} ;", "    DIRECTION INOUT ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT  {x} 1.08 {x + 1.6} {height - 1.08} ;", "    END", f"  END {net}"]
    for edge, (names, layers) in pin_lists().items():
        names = list(names)
        if fault == "pin_order" and edge == "notch_vertical":
            names[5], names[6] = names[6], names[5]
        start, end = spans[edge]
        step = (end - start) / (len(names) - 1)
        for index, name in enumerate(names):
            along = round(start + index * step, 3)
            layer = layers[index % 2]
            box = {"notch_vertical": (notch_x - 0.288, along, notch_x, along + 0.064),
                   "notch_horizontal": (along, notch_y - 0.288, along + 0.064, notch_y),
                   "left": (0.0, along, 0.288, along + 0.064),
                   "bottom": (along, 0.0, along + 0.064, 0.288)}[edge]
            lines += [f"  PIN {name}", f"    DIRECTION {'OUTPUT' if is_output(name) else 'INPUT'} ;", "    USE SIGNAL ;",
                      "    PORT", f"      LAYER {layer} ;", f"        RECT  {' '.join(f'{value:g}' for value in box)} ;",
                      "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {notch_y} ;", f"     RECT  0 {notch_y} {notch_x} {height} ;"]
        if fault == "notch_obstruction" and layer == "M5":
            lines.append(f"     RECT  {notch_x - 10} {notch_y - 5} {notch_x + 12.5} {notch_y + 3} ;")
    lines += ["  END", "END natrolite_sne", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def write_liberty(path, corner, figures, fault):
    names = [name for names, _ in pin_lists().values() for name in names]
    lines = ["library (natrolite_sne) {", '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
             "  nom_process : 1.0;", f"  nom_temperature : {figures['temperature']:.1f};",
             f"  nom_voltage : {figures['voltage']};", '  cell ("natrolite_sne") {', "    is_macro_cell : true;"]
    for name in sorted(names + ["VDD", "VSS"]):
        clock = "cfg_clk" if name.startswith("axi_") or name in ("scan_in[7]", "scan_out[7]") else "core_clk"
        if fault == "axi_core_clk" and corner == "slow" and name == "axi_awvalid":
            clock = "core_clk"
        lines += [f'    pin("{name}") {{', f"      direction : {'output' if is_output(name) else 'input'};",
                  "      capacitance : 0.6;"]
        if name in ("core_clk", "cfg_clk"):
            lines.append("      clock : true;")
        elif name in ("VDD", "VSS"):
            pass
        elif name in ("qry_data[252]", "qry_data[253]", "qry_data[254]", "qry_data[255]"):
            pass
        elif is_output(name):
            delay = figures["output"] + len(name) * 0.5
            lines += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;",
                      "        cell_rise(scalar) {", f'          values("{delay:.3f}");', "        }",
                      "        cell_fall(scalar) {", f'          values("{delay - 6:.3f}");', "        }", "      }"]
        else:
            setup = figures["setup"] + len(name) * 0.25
            if fault == "budget" and corner == "slow" and name == "qry_data[7]":
                setup = 400.0
            for kind, value in (("hold_rising", figures["hold"]), ("setup_rising", setup)):
                lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};",
                          "        rise_constraint(scalar) {", f'          values("{value:.3f}");', "        }",
                          "        fall_constraint(scalar) {", f'          values("{value - 3:.3f}");', "        }", "      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="write a views case")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder to write")
    arguments = parser.parse_args()
    fault = arguments.fault
    print(f"views_case: {fault}: {FAULTS[fault]}", flush=True)
    config = open(os.path.join(ROOT, "flow", "config.mk")).read()
    steps = int(re.search(r"^export OUTLINE_STEPS \??= (\d+)", config, re.M).group(1))
    shape = outline.outline(steps)
    os.makedirs(arguments.output, exist_ok=True)
    for name in os.listdir(arguments.output):
        os.remove(os.path.join(arguments.output, name))

    # Write the abstract and the corner models
    write_lef(os.path.join(arguments.output, "natrolite_sne.lef"), shape, fault)
    for corner in ("slow", "fast"):
        if fault == "missing_fast" and corner == "fast":
            continue
        figures = CORNER_FIGURES["slow" if fault == "same_corner" else corner]
        if fault == "same_corner":
            figures = dict(figures, voltage=CORNER_FIGURES[corner]["voltage"], temperature=CORNER_FIGURES[corner]["temperature"])
        write_liberty(os.path.join(arguments.output, f"natrolite_sne_{corner}.lib"), corner, figures, fault)
        with open(os.path.join(arguments.output, f"natrolite_sne_{corner}.json"), "w") as handle:
            handle.write(f'{{"corner": "{corner}", "mean_arrival_ps": {{"core_clk": {CORNER_FIGURES[corner]["core"]}, '
                         f'"cfg_clk": {CORNER_FIGURES[corner]["cfg"]}}}, "sram_ports": ["nrm_data[0]"]}}\n')

    # Write small stand-ins of the other views
    with open(os.path.join(arguments.output, "6_final.gds"), "wb") as handle:
        handle.write(b"\x00\x06\x00\x02\x02\x58")
    with open(os.path.join(arguments.output, "6_final.v"), "w") as handle:
        handle.write("module natrolite_sne (core_clk, scan_in, scan_out);\n  SDFHx1_ASAP7_75t_R flop (.CLK(core_clk));\nendmodule\n")
    with open(os.path.join(arguments.output, "6_final.spef"), "w") as handle:
        handle.write('*SPEF "IEEE 1481-1998"\n*DESIGN "natrolite_sne"\n*D_NET core_clk 1.0\n*END\n')
    for mode in ("func", "shift"):
        shutil.copy(os.path.join(ROOT, "constraints", f"natrolite_sne_{mode}.sdc"), arguments.output)
    func = open(os.path.join(ROOT, "constraints", "natrolite_sne_func.sdc")).read()
    with open(os.path.join(arguments.output, "natrolite_sne_models.sdc"), "w") as handle:
        for line in func.splitlines():
            if fault == "models_driver" or not line.startswith("set_driving_cell"):
                handle.write(line + "\n")
    if fault == "func_scan_free":
        with open(os.path.join(arguments.output, "natrolite_sne_func.sdc"), "a") as handle:
            handle.write("unset_case_analysis [get_ports scan_en]\nset_false_path -from [get_ports scan_en]\n")
    with open(os.path.join(arguments.output, "scan_chains.txt"), "w") as handle:
        for index in range(8):
            handle.write(f"{index} {1300 if index < 7 else 420} {index % 2} {'core_clk' if index < 7 else 'cfg_clk'}\n")
    print(f"views_case: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
