# ----------------------------------------------------------------------------
# test_frozen.py : freeze manifest of arrangement A
# ----------------------------------------------------------------------------

import hashlib
import pathlib
import shutil
import subprocess
import sys

import pytest

REPO        = pathlib.Path(__file__).resolve().parents[1]
ARRANGEMENT = "cluster_a2"
FLOORPLAN   = "floorplan.def"

# Import without bytecode so that nothing lands in flow/__pycache__
sys.path.insert(0, str(REPO / "flow"))
_bytecode = sys.dont_write_bytecode
sys.dont_write_bytecode = True
import freeze  # noqa: E402
sys.dont_write_bytecode = _bytecode


def problems_in(root, built=None):
    return freeze.check(ARRANGEMENT, root, built)


def manifest_lines(root):
    return freeze.manifest_path(ARRANGEMENT, root).read_text().splitlines()


@pytest.fixture
def copy(tmp_path):
    """The frozen files, the manifest and the freeze script under tmp_path."""
    kept = freeze.members(ARRANGEMENT, REPO)
    kept += [freeze.manifest_path(ARRANGEMENT, REPO), REPO / "flow" / "freeze.py"]
    for path in kept:
        target = tmp_path / path.relative_to(REPO)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
    return tmp_path


# ----------------------------------------------------------------------------
# Committed tree
# ----------------------------------------------------------------------------

def test_repository_matches_manifest():
    assert problems_in(REPO) == []


def test_manifest_skips_arrangement_r():
    names = freeze.read(ARRANGEMENT, REPO)
    assert not [name for name in names if "cluster_r" in name]
    assert f"@{FLOORPLAN}" in names
    assert "configs/cluster_a2.toml" in names
    assert "anglerfish/baseline.py" in names
    assert "flow/stage.py" in names


# ----------------------------------------------------------------------------
# Source files on a copy
# ----------------------------------------------------------------------------

def test_copy_matches(copy):
    assert problems_in(copy) == []


def test_changed_byte(copy):
    path = copy / "constraints" / "cluster.sdc"
    data = bytearray(path.read_bytes())
    data[0] ^= 0x01
    path.write_bytes(bytes(data))

    assert problems_in(copy) == ["changed constraints/cluster.sdc"]


@pytest.mark.parametrize("name", ["constraints/modes/func.sdc", "flow/stage.py"])
def test_deleted_file(copy, name):
    (copy / name).unlink()

    assert problems_in(copy) == [f"missing {name}"]


def test_new_file_in_frozen_folder(copy):
    (copy / "flow" / "blocks" / "extra.tcl").write_text("puts extra\n")

    assert problems_in(copy) == ["added flow/blocks/extra.tcl"]


def test_new_files_under_skipped_paths(copy):
    (copy / "flow" / "top" / "cluster_r").mkdir(parents=True, exist_ok=True)
    (copy / "flow" / "top" / "cluster_r" / "extra.mk").write_text("EXTRA = 1\n")
    (copy / "rtl" / "top" / "cluster_r.sv").write_text("module cluster_r; endmodule\n")

    assert problems_in(copy) == []


# ----------------------------------------------------------------------------
# Manifest itself
# ----------------------------------------------------------------------------

def test_unparsed_line(copy):
    manifest = freeze.manifest_path(ARRANGEMENT, copy)
    manifest.write_text(manifest.read_text() + "not a digest line\n")

    with pytest.raises(freeze.FreezeError):
        problems_in(copy)


def test_missing_manifest(copy):
    freeze.manifest_path(ARRANGEMENT, copy).unlink()

    with pytest.raises(freeze.FreezeError):
        freeze.read(ARRANGEMENT, copy)
    with pytest.raises(freeze.FreezeError):
        problems_in(copy)


# ----------------------------------------------------------------------------
# Built floorplan
# ----------------------------------------------------------------------------

def test_built_floorplan_matches(copy, tmp_path_factory):
    floorplan = tmp_path_factory.mktemp("build") / FLOORPLAN
    floorplan.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    value = hashlib.sha256(floorplan.read_bytes()).hexdigest()

    # Point the @ entry of the copy at the stand-in DEF
    lines = [f"{value}  @{FLOORPLAN}" if line.endswith(f"  @{FLOORPLAN}") else line
             for line in manifest_lines(copy)]
    freeze.manifest_path(ARRANGEMENT, copy).write_text("\n".join(lines) + "\n")

    assert problems_in(copy, {FLOORPLAN: floorplan}) == []


def test_built_floorplan_changed(copy, tmp_path_factory):
    floorplan = tmp_path_factory.mktemp("build") / FLOORPLAN
    floorplan.write_text("VERSION 5.8 ;\nEND DESIGN\n")

    assert problems_in(copy, {FLOORPLAN: floorplan}) == [f"changed built {FLOORPLAN}"]


def test_built_floorplan_missing(copy, tmp_path_factory):
    floorplan = tmp_path_factory.mktemp("build") / FLOORPLAN

    problems = problems_in(copy, {FLOORPLAN: floorplan})
    assert len(problems) == 1
    assert problems[0].startswith(f"built {FLOORPLAN} ")
    assert problems[0].endswith(" is missing")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def test_command_line_reports_change(copy):
    path = copy / "rtl" / "cluster_pkg.sv"
    path.write_bytes(path.read_bytes() + b"\n")

    result = subprocess.run([sys.executable, str(copy / "flow" / "freeze.py"), "check"],
                            capture_output=True, text=True, timeout=60, cwd=copy)
    assert result.returncode == 1, f"exit {result.returncode}\n{result.stdout}\n{result.stderr}"
    assert "changed rtl/cluster_pkg.sv" in result.stderr.splitlines()[0]
    assert len(result.stderr.splitlines()) == 1
