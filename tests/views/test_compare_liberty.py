import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
VIEWS = Path(os.environ.get("FXC_VIEWS_DIR", ROOT / "build/views/fxc"))
WORK = Path(os.environ.get("FXC_VIEWS_WORK", ROOT / "build/views/work"))
ODB = os.environ.get("FXC_VIEWS_ODB", str(ROOT / "build/flow/fxc/results/asap7/fxc/base/6_final.odb"))


def compare(liberty, sta_arcs=None, save_arcs=None, spef=VIEWS / "fxc.spef"):
    command = [str(ROOT / "scripts/compare_liberty"), "--liberty", str(liberty),
               "--libraries", str(WORK / "ss.libs"), "--netlist", str(VIEWS / "fxc.v"),
               "--spef", str(spef), "--sdc", str(ROOT / "constraints/fxc_views.sdc"),
               "--threads", os.environ.get("FXC_VIEWS_THREADS", "2")]
    if sta_arcs:
        command += ["--sta-arcs", str(sta_arcs)]
    if save_arcs:
        command += ["--save-arcs", str(save_arcs)]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, FXC_ROOT=str(ROOT)))
    return result.returncode, result.stdout + result.stderr


def timing_group(text, pin, timing_type):
    start = text.index(f'pin("{pin}")')
    position = text.index(f"timing_type : {timing_type};", start)
    group = text.rindex("timing()", start, position)
    depth = 0
    for index in range(text.index("{", group), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return group, index + 1
    raise ValueError(f"unterminated timing group of {pin}")


@pytest.fixture(scope="module")
def reference(tmp_path_factory):
    for path in (VIEWS / "fxc_ss.lib", VIEWS / "fxc.v", VIEWS / "fxc.spef", WORK / "ss.libs"):
        if not path.is_file():
            pytest.fail(f"{path} is missing: build the views first")
    folder = tmp_path_factory.mktemp("liberty")
    arcs = folder / "arcs.txt"
    status, output = compare(VIEWS / "fxc_ss.lib", save_arcs=arcs)
    assert arcs.is_file(), output
    return folder, arcs, (VIEWS / "fxc_ss.lib").read_text(), output


# LIBERTY AGAINST STA
def test_edited_arc_fails(reference):
    folder, arcs, text, unedited = reference
    start, end = timing_group(text, "stream_in_valid", "setup_rising")
    group = text[start:end]
    value = float(re.search(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', group).group(1))
    edited = group.replace(f'"{value:.5f}"', f'"{value + 20:.5f}"', 1)
    assert edited != group
    liberty = folder / "edited.lib"
    liberty.write_text(text[:start] + edited + text[end:])

    status, output = compare(liberty, sta_arcs=arcs)
    arc = "setup of stream_in_valid (rise) to core_clk (rise)"
    assert status != 0
    assert re.search(re.escape(arc) + r": Liberty .* difference \+20\.0 ps", output), output
    assert arc not in unedited


def test_missing_arc_fails(reference):
    folder, arcs, text, unedited = reference
    start, end = timing_group(text, "chain_in_valid", "hold_rising")
    liberty = folder / "missing.lib"
    liberty.write_text(text[:start] + text[end:])

    status, output = compare(liberty, sta_arcs=arcs)
    assert status != 0
    assert "hold of chain_in_valid (rise) to core_clk (rise) is timed by sta" in output, output


def test_broken_liberty_fails(reference):
    folder, arcs, text, unedited = reference
    liberty = folder / "broken.lib"
    liberty.write_text(text[: len(text) // 2])

    status, output = compare(liberty, sta_arcs=arcs)
    assert status != 0
    assert "Liberty syntax" in output, output


def test_renamed_cell_fails(reference):
    folder, arcs, text, unedited = reference
    liberty = folder / "renamed.lib"
    liberty.write_text(text.replace('cell ("fxc")', 'cell ("fxc_copy")', 1))

    status, output = compare(liberty, sta_arcs=arcs)
    assert status != 0
    assert "not exactly one named fxc" in output, output


def test_missing_file_fails(reference):
    folder, arcs, text, unedited = reference
    status, output = compare(folder / "absent.lib", sta_arcs=arcs)
    assert status != 0
    assert "cannot read" in output, output


def test_cut_sta_run_fails(reference):
    folder, arcs, text, unedited = reference
    cut = folder / "cut_arcs.txt"
    cut.write_text("\n".join(arcs.read_text().splitlines()[:-1]) + "\n")
    status, output = compare(VIEWS / "fxc_ss.lib", sta_arcs=cut)
    assert status != 0
    assert "incomplete" in output, output


def test_spef_without_nets_fails(reference, tmp_path):
    text = (VIEWS / "fxc.spef").read_text()
    cut = text.index("*D_NET", len(text) // 2)
    spef = tmp_path / "fxc.spef"
    spef.write_text(text[:cut])
    status, output = compare(VIEWS / "fxc_ss.lib", spef=spef)
    assert status != 0
    assert "loaded nets unannotated" in output, output


# CLOCK TREE
def test_edited_clock_tree_fails(reference):
    folder, arcs, text, unedited = reference
    start, end = timing_group(text, "core_clk", "max_clock_tree_path")
    group = text[start:end]
    value = float(re.search(r'cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', group).group(1))
    edited = group.replace(f'"{value:.5f}"', f'"{value + 20:.5f}"', 1)
    assert edited != group
    liberty = folder / "edited_tree.lib"
    liberty.write_text(text[:start] + edited + text[end:])

    status, output = compare(liberty, sta_arcs=arcs)
    arc = "clock tree max of core_clk (rise)"
    assert status != 0
    assert re.search(re.escape(arc) + r": Liberty .* difference \+20\.0 ps", output), output
    assert f"{arc}:" not in unedited


def test_missing_clock_tree_fails(reference):
    folder, arcs, text, unedited = reference
    start, end = timing_group(text, "apb_clk", "min_clock_tree_path")
    liberty = folder / "missing_tree.lib"
    liberty.write_text(text[:start] + text[end:])

    status, output = compare(liberty, sta_arcs=arcs)
    assert status != 0
    assert "clock tree min of apb_clk (rise) is timed by sta" in output, output


def test_clock_tree_of_another_pin_fails(reference):
    folder, arcs, text, unedited = reference
    start, end = timing_group(text, "core_clk", "min_clock_tree_path")
    group = text[start:end]
    edited = group.replace('related_pin : "core_clk";', 'related_pin : "apb_clk";')
    assert edited != group
    liberty = folder / "foreign_tree.lib"
    liberty.write_text(text[:start] + edited + text[end:])

    status, output = compare(liberty, sta_arcs=arcs)
    assert status != 0
    assert "the clock tree of pin core_clk is related to apb_clk" in output, output


# LEF
def check_lef(lef):
    script = lef.parent / "check_lef.tcl"
    script.write_text(f"read_db {ODB}\nsource {ROOT}/flow/fxc/views/check_lef.tcl\n")
    environment = dict(os.environ, FXC_VIEWS_LEF=str(lef))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def lef_text():
    lef = VIEWS / "fxc.lef"
    if not lef.is_file() or not Path(ODB).is_file():
        pytest.fail(f"{lef} or {ODB} is missing: build the views first")
    return lef.read_text()


def test_written_lef_passes(lef_text, tmp_path):
    lef = tmp_path / "fxc.lef"
    lef.write_text(lef_text)
    status, output = check_lef(lef)
    assert status == 0, output
    assert "LEF check passed" in output


def test_lef_without_a_pin_fails(lef_text, tmp_path):
    start = lef_text.index("  PIN chain_out_ready\n")
    end = lef_text.index("  END chain_out_ready\n") + len("  END chain_out_ready\n")
    lef = tmp_path / "fxc.lef"
    lef.write_text(lef_text[:start] + lef_text[end:])
    status, output = check_lef(lef)
    assert status != 0
    assert "port chain_out_ready has no pin in the LEF" in output, output


def test_lef_without_m7_supply_fails(lef_text, tmp_path):
    start = lef_text.index("  PIN VSS\n")
    end = lef_text.index("  END VSS\n")
    lef = tmp_path / "fxc.lef"
    lef.write_text(lef_text[:start] + lef_text[start:end].replace("LAYER M7 ;", "LAYER M6 ;") + lef_text[end:])
    status, output = check_lef(lef)
    assert status != 0
    assert "supply pin VSS has no M7 shape" in output, output
