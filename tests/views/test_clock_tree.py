import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
VIEWS = Path(os.environ.get("FXC_VIEWS_DIR", ROOT / "build/views/fxc"))
CLOCK_TREE = ROOT / "flow/fxc/views/clock_tree.py"
CLOCKS = ("core_clk", "apb_clk")
TREE = {("core_clk", "min"): (200.0, 210.0), ("core_clk", "max"): (300.0, 330.0),
        ("apb_clk", "min"): (90.0, 95.0), ("apb_clk", "max"): (105.0, 110.0)}


def write_tree(path, entries):
    lines = []
    for (port, side), (rise, fall) in entries.items():
        lines.append(f"{port} {side} rise {rise:.5f} 10")
        lines.append(f"{port} {side} fall {fall:.5f} 10")
    path.write_text("\n".join(lines) + "\n")


def state(liberty, tree):
    result = subprocess.run(["python3", str(CLOCK_TREE), "--liberty", str(liberty), "--tree", str(tree)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def pin_group(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise ValueError(f"unterminated pin group {pin}")


def tree_groups(text, pin):
    groups = re.findall(r"timing\(\) \{(.*?)\n      \}", pin_group(text, pin), re.S)
    return [group for group in groups if "_clock_tree_path" in group]


@pytest.fixture(scope="module")
def model():
    liberty = VIEWS / "fxc_ss.lib"
    if not liberty.is_file():
        pytest.fail(f"{liberty} is missing: build the views first")
    return liberty.read_text()


# WRITTEN VIEWS
@pytest.mark.parametrize("corner", ["ss", "tt", "ff"])
def test_views_state_insertion(corner):
    liberty = VIEWS / f"fxc_{corner}.lib"
    if not liberty.is_file():
        pytest.fail(f"{liberty} is missing: build the views first")
    text = liberty.read_text()
    for pin in CLOCKS:
        groups = tree_groups(text, pin)
        sides = sorted(re.search(r"timing_type : (\w+);", group).group(1) for group in groups)
        assert sides == ["max_clock_tree_path", "min_clock_tree_path"], f"{liberty}: {pin} has {sides}"
        values = {}
        for group in groups:
            assert f'related_pin : "{pin}";' in group, f"{liberty}: {pin}'s clock tree names no related pin"
            side = re.search(r"timing_type : (\w+);", group).group(1)[:3]
            for edge in ("rise", "fall"):
                values[side, edge] = float(re.search(rf'cell_{edge}\(scalar\) \{{\s*values\("([-\d.]+)"\)',
                                                     group).group(1))
        for edge in ("rise", "fall"):
            assert 0 < values["min", edge] <= values["max", edge], f"{liberty}: {pin} {edge} {values}"


# POST-PROCESSOR
def test_tree_replaces_model_groups(model, tmp_path):
    liberty = tmp_path / "fxc.lib"
    liberty.write_text(model)
    tree = tmp_path / "fxc.tree"
    write_tree(tree, TREE)
    status, output = state(liberty, tree)
    assert status == 0, output
    text = liberty.read_text()
    for (pin, side), (rise, fall) in TREE.items():
        groups = [group for group in tree_groups(text, pin) if f"timing_type : {side}_clock_tree_path;" in group]
        assert len(groups) == 1, f"{pin} has {len(groups)} {side} clock tree groups"
        assert f'related_pin : "{pin}";' in groups[0]
        assert f'values("{rise:.5f}")' in groups[0] and f'values("{fall:.5f}")' in groups[0]
    for pin in CLOCKS:
        text = text.replace(pin_group(text, pin), pin)
        model = model.replace(pin_group(model, pin), pin)
    assert text == model


def test_tree_without_a_clock_fails(model, tmp_path):
    liberty = tmp_path / "fxc.lib"
    liberty.write_text(model)
    tree = tmp_path / "fxc.tree"
    write_tree(tree, {key: value for key, value in TREE.items() if key[0] != "apb_clk"})
    status, output = state(liberty, tree)
    assert status != 0
    assert "clock pin apb_clk has no clock tree arrivals" in output, output
    assert liberty.read_text() == model


def test_tree_without_an_edge_fails(model, tmp_path):
    liberty = tmp_path / "fxc.lib"
    liberty.write_text(model)
    tree = tmp_path / "fxc.tree"
    write_tree(tree, TREE)
    tree.write_text("\n".join(line for line in tree.read_text().splitlines() if line != "core_clk max fall 330.00000 10"))
    status, output = state(liberty, tree)
    assert status != 0
    assert "no max fall arrival for core_clk" in output, output


def test_tree_on_a_data_pin_fails(model, tmp_path):
    liberty = tmp_path / "fxc.lib"
    liberty.write_text(model)
    tree = tmp_path / "fxc.tree"
    write_tree(tree, {**TREE, ("scan_en", "min"): (1.0, 1.0), ("scan_en", "max"): (2.0, 2.0)})
    status, output = state(liberty, tree)
    assert status != 0
    assert "scan_en is not a clock pin" in output, output


def test_missing_tree_fails(model, tmp_path):
    liberty = tmp_path / "fxc.lib"
    liberty.write_text(model)
    status, output = state(liberty, tmp_path / "absent.tree")
    assert status != 0
    assert "cannot read" in output, output


# OPENSTA READING
def sta_tree_arcs(liberty, folder):
    script = folder / "read.tcl"
    script.write_text(f"""read_liberty {liberty}
set cell [sta::find_liberty_cell fxc]
foreach arc_set [$cell timing_arc_sets] {{
  if {{[string match "*clock tree*" [$arc_set role]]}} {{
    puts "tree [[$arc_set to] name] [string map {{{{ }} _}} [$arc_set role]]"
  }}
}}
""")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "Error" not in output, output
    return sorted(line for line in output.splitlines() if line.startswith("tree ")), output


def test_sta_reads_clock_tree(model, tmp_path):
    arcs, output = sta_tree_arcs(VIEWS / "fxc_ss.lib", tmp_path)
    assert arcs == sorted(f"tree {pin} {side}_clock_tree_path" for pin in CLOCKS for side in ("min", "max")), output
    assert "Warning" not in output, output

    stripped = model
    for pin in CLOCKS:
        group = pin_group(stripped, pin)
        kept = re.sub(r"\n      timing\(\) \{[^{}]*?_clock_tree_path;.*?\n      \}", "", group, flags=re.S)
        stripped = stripped.replace(group, kept)
    liberty = tmp_path / "stripped.lib"
    liberty.write_text(stripped)
    arcs, output = sta_tree_arcs(liberty, tmp_path)
    assert arcs == [], output
