#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# build.py : builds the four-partition case under build/tool_tcl
# ----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from anglerfish import config as config_module  # noqa: E402

OUT = ROOT / "build" / "tool_tcl"
CORNERS = ("slow", "fast")

# Abstract sizes in um, chosen on the M4 and M5 pitches
SIZES = {"alpha": (20.16, 16.32), "beta": (20.16, 16.32)}


def run(command, log, **env):
    full = dict(os.environ, **{key: str(value) for key, value in env.items()})
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=OUT, env=full, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"{' '.join(map(str, command))} failed, see {log}")


def synthesize(config, master):
    kit = config.platform / "lib" / "NLDM"
    seq = kit / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    script = OUT / f"{master}.ys"
    script.write_text("\n".join([
        f"read_verilog {HERE / (master + '.v')}",
        f"read_liberty -lib {seq}",
        f"synth -top {master} -flatten",
        f"dfflibmap -liberty {seq}",
        f"abc -liberty {kit / 'asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz'}"
        f" -liberty {kit / 'asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz'}",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        "opt_clean",
        f"write_verilog -noattr {OUT / (master + '.syn.v')}",
        "",
    ]))
    run(["yosys", "-q", "-s", script], OUT / f"{master}.yosys.log")


def ports(netlist):
    found = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist.read_text(), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            found.append((name, direction))
        else:
            for bit in range(int(low), int(high) + 1):
                found.append((f"{name}[{bit}]", direction))
    return found


def write_lef(master, pins, path):
    width, height = SIZES[master]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {master}", "  CLASS BLOCK ;", f"  FOREIGN {master} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    left = right = 0
    for name, direction in pins:
        if name == "clk":
            layer, box = "M5", (10.044, 0.0, 10.068, 0.4)
        elif direction == "input":
            y = 1.212 + 0.96 * left
            left += 1
            layer, box = "M4", (0.0, y - 0.012, 0.4, y + 0.012)
        else:
            y = 1.212 + 0.96 * right
            right += 1
            layer, box = "M4", (width - 0.4, y - 0.012, width, y + 0.012)
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;",
                  f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box),
                  "    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {master}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def main():
    config = config_module.load(HERE / "case.toml")
    views = OUT / "views"
    views.mkdir(parents=True, exist_ok=True)

    # partitions
    lefs = []
    for master in ("alpha", "beta"):
        synthesize(config, master)
        netlist = OUT / f"{master}.syn.v"
        write_lef(master, ports(netlist), OUT / f"{master}.lef")
        lefs.append(OUT / f"{master}.lef")
        for corner in CORNERS:
            run(["sta", "-no_init", "-no_splash", "-exit", HERE / "model.tcl"], OUT / f"{master}.{corner}.model.log",
                CASE_LIBERTY=" ".join(map(str, config.liberty_files(corner))), CASE_NETLIST=netlist,
                CASE_MASTER=master, CASE_OUTPUT=views / f"{master}.{corner}.lib")

    # top floorplan
    kit_lef = " ".join(map(str, config.lef_files()))
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", HERE / "top_flow.tcl"], OUT / "top_flow.log",
        CASE_LEF=kit_lef + " " + " ".join(map(str, lefs)),
        CASE_LIBERTY=" ".join(map(str, config.liberty_files("slow") + [views / "alpha.slow.lib", views / "beta.slow.lib"])),
        CASE_TOP=HERE / "top.v", CASE_SDC=HERE / "top.sdc",
        CASE_GUIDES=OUT / "top.guide", CASE_ODB=OUT / "top.odb")

    # alpha placed, routed and extracted
    run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", HERE / "block_flow.tcl"], OUT / "block_flow.log",
        CASE_LEF=kit_lef, CASE_LIBERTY=" ".join(map(str, config.liberty_files("slow"))),
        CASE_NETLIST=OUT / "alpha.syn.v", CASE_SDC=HERE / "alpha.func.sdc",
        CASE_SPEF=OUT / "alpha.spef", CASE_ODB=OUT / "alpha.odb")


if __name__ == "__main__":
    main()
