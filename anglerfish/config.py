# ----------------------------------------------------------------------------
# config.py : arrangement configuration and kit file lists
# ----------------------------------------------------------------------------

import math
import os
import pathlib
import tomllib
from dataclasses import dataclass, field


class ConfigError(Exception):
    pass


# Liberty groups of the kit, by file name stem
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
              "SEQ": "220123", "SIMPLE": "211120"}


@dataclass
class Mode:
    name: str
    case: dict


@dataclass
class Corner:
    name: str
    liberty: str


@dataclass
class Master:
    name: str
    clock_port: str


@dataclass
class ClockEntry:
    layer: str
    root_cell: str


@dataclass
class Config:
    path: pathlib.Path
    design: str
    top_sdc: pathlib.Path
    buffering: pathlib.Path
    derate: float
    setup_uncertainty: float
    hold_uncertainty: float
    vt: list
    macros: list
    corners: dict = field(default_factory=dict)
    modes: dict = field(default_factory=dict)
    masters: dict = field(default_factory=dict)
    layer_rc: pathlib.Path = None
    pin_loads: pathlib.Path = None
    clock_entry: ClockEntry = None
    # Setup room that each path keeps back as slack against the rebuilt figures (ps)
    setup_reserve: float = 0.0
    # Part of a path's surplus over its demand that rebudget keeps back as well
    surplus_reserve: float = 0.0

    @property
    def platform(self):
        return pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    def rc_files(self):
        """Layer RC files to source in order: the platform's setRC.tcl, then the fitted layers."""
        files = [self.platform / "setRC.tcl"]
        if self.layer_rc is not None:
            files.append(self.layer_rc)
        missing = [str(path) for path in files if not path.is_file()]
        if missing:
            raise ConfigError("missing layer RC files: " + ", ".join(missing))
        return files

    def liberty_files(self, corner):
        """Kit Liberty files of one corner: every group and Vt flavour, then the SRAM macros."""
        if corner not in self.corners:
            raise ConfigError(f"unknown corner {corner!r}; the configuration has {sorted(self.corners)}")
        tag = self.corners[corner].liberty
        lib_dir = self.platform / "lib" / "NLDM"
        files = []
        for vt in self.vt:
            for group in KIT_GROUPS:
                suffix = ".lib" if group == "SEQ" else ".lib.gz"
                files.append(lib_dir / f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{KIT_STAMPS[group]}{suffix}")
        files += [lib_dir / f"{macro}.lib" for macro in self.macros]
        missing = [str(path) for path in files if not path.exists()]
        if missing:
            raise ConfigError("missing Liberty files: " + ", ".join(missing))
        return files

    def lef_files(self):
        """Technology LEF first, then the cell LEFs of every Vt flavour and the macros."""
        lef_dir = self.platform / "lef"
        files = [lef_dir / "asap7_tech_1x_201209.lef"]
        flavour = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
        files += [lef_dir / f"asap7sc7p5t_28_{flavour[vt]}_1x_220121a.lef" for vt in self.vt]
        files += [lef_dir / f"{macro}.lef" for macro in self.macros]
        missing = [str(path) for path in files if not path.exists()]
        if missing:
            raise ConfigError("missing LEF files: " + ", ".join(missing))
        return files


def load(path):
    path = pathlib.Path(path)
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"{path}: {error}") from None
    base = path.parent

    def need(key):
        if key not in data:
            raise ConfigError(f"{path}: missing key {key!r}")
        return data[key]

    uncertainty = need("uncertainty")
    config = Config(
        path=path,
        design=need("design"),
        top_sdc=(base / need("top_sdc")).resolve(),
        buffering=(base / need("buffering")).resolve(),
        derate=float(need("derate")),
        setup_uncertainty=float(uncertainty["setup"]),
        hold_uncertainty=float(uncertainty["hold"]),
        vt=list(data.get("vt", ["RVT", "LVT", "SLVT"])),
        macros=list(data.get("macros", [])),
    )
    if "layer_rc" in data:
        if not isinstance(data["layer_rc"], str) or not data["layer_rc"]:
            raise ConfigError(f"{path}: layer_rc must name a file")
        config.layer_rc = (base / data["layer_rc"]).resolve()
    if "pin_loads" in data:
        if not isinstance(data["pin_loads"], str) or not data["pin_loads"]:
            raise ConfigError(f"{path}: pin_loads must name a file")
        config.pin_loads = (base / data["pin_loads"]).resolve()
    if "clock_entry" in data:
        entry = data["clock_entry"]
        if not isinstance(entry, dict) or set(entry) != {"layer", "root_cell"} \
                or not all(isinstance(value, str) and value for value in entry.values()):
            raise ConfigError(f"{path}: clock_entry takes exactly layer and root_cell, both names")
        config.clock_entry = ClockEntry(entry["layer"], entry["root_cell"])
    if "setup_reserve" in data:
        value = data["setup_reserve"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) \
                or not math.isfinite(value) or value < 0.0:
            raise ConfigError(f"{path}: setup_reserve must be a number of ps, at least zero")
        config.setup_reserve = float(value)
    if "surplus_reserve" in data:
        value = data["surplus_reserve"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) \
                or not math.isfinite(value) or not 0.0 <= value < 1.0:
            raise ConfigError(f"{path}: surplus_reserve must be a fraction, at least 0 and below 1")
        config.surplus_reserve = float(value)
    for name, entry in sorted(need("corners").items()):
        config.corners[name] = Corner(name, entry["liberty"])
    for name, entry in sorted(need("modes").items()):
        config.modes[name] = Mode(name, dict(entry.get("case", {})))
    for name, entry in sorted(need("masters").items()):
        config.masters[name] = Master(name, entry.get("clock_port", "clk"))
    if set(config.corners) != {"slow", "fast"}:
        raise ConfigError(f"{path}: corners must be slow and fast, not {sorted(config.corners)}")
    if "func" not in config.modes:
        raise ConfigError(f"{path}: mode func is missing")
    return config
