"""The bundle comparison passes an equal rebuild and fails a changed, missing or unlisted one."""
import csv
import hashlib
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "flow", "compare_manifest.py")


def bundle(folder, files, run="run9", commit="abc1234"):
    os.makedirs(folder, exist_ok=True)
    rows = []
    for name, text in files.items():
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(text)
        rows.append([name, len(text), hashlib.sha256(text.encode()).hexdigest(), run, commit])
    manifest = os.path.join(folder, "manifest.csv")
    with open(manifest, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "run", "commit"])
        writer.writerows(rows)
    return manifest


def compare(manifest, rebuilt, original=None):
    command = [sys.executable, SCRIPT, "--manifest", manifest, "--rebuilt", rebuilt]
    if original:
        command += ["--original", original]
    return subprocess.run(command, capture_output=True, text=True)


FILES = {"a.lib": "library (a) {}\n", "timing/a_slow_setup.rpt": "# run9 (commit abc1234)\nslack 0.1\n"}


def test_equal_rebuild_passes(tmp_path):
    manifest = bundle(tmp_path / "original", FILES)
    bundle(tmp_path / "rebuilt", FILES)
    result = compare(manifest, tmp_path / "rebuilt")
    assert result.returncode == 0, result.stdout
    assert "PASS rebuilt bundle equals the manifest" in result.stdout


def test_changed_file_fails(tmp_path):
    manifest = bundle(tmp_path / "original", FILES)
    bundle(tmp_path / "rebuilt", dict(FILES, **{"a.lib": "library (a) { changed }\n"}))
    result = compare(manifest, tmp_path / "rebuilt", tmp_path / "original")
    assert result.returncode != 0
    assert "FAIL a.lib: differs from the manifest" in result.stdout


def test_missing_file_fails(tmp_path):
    manifest = bundle(tmp_path / "original", FILES)
    bundle(tmp_path / "rebuilt", {"a.lib": FILES["a.lib"]})
    result = compare(manifest, tmp_path / "rebuilt")
    assert result.returncode != 0
    assert "missing from the rebuilt bundle" in result.stdout


def test_run_name_lines_only_count_as_equal(tmp_path):
    manifest = bundle(tmp_path / "original", FILES)
    bundle(tmp_path / "rebuilt", dict(FILES, **{"timing/a_slow_setup.rpt": "# run10 (commit def5678)\nslack 0.1\n"}))
    result = compare(manifest, tmp_path / "rebuilt", tmp_path / "original")
    assert result.returncode == 0, result.stdout
    assert "differs only in lines that name the run, the commit or the date" in result.stdout


def test_other_change_in_a_report_fails(tmp_path):
    manifest = bundle(tmp_path / "original", FILES)
    bundle(tmp_path / "rebuilt", dict(FILES, **{"timing/a_slow_setup.rpt": "# run10 (commit def5678)\nslack 0.2\n"}))
    result = compare(manifest, tmp_path / "rebuilt", tmp_path / "original")
    assert result.returncode != 0


def test_unreadable_manifest_fails(tmp_path):
    path = tmp_path / "manifest.csv"
    path.write_text("name;size\n")
    result = compare(str(path), tmp_path)
    assert result.returncode != 0
    assert "has no header" in result.stderr


def test_spef_date_only_counts_as_equal(tmp_path):
    spef = '*SPEF "IEEE 1481-1998"\n*DESIGN "a"\n*DATE "10:00:00 Monday"\n*D_NET n 1.0\n'
    manifest = bundle(tmp_path / "original", {"a.spef": spef})
    bundle(tmp_path / "rebuilt", {"a.spef": spef.replace("10:00:00", "11:00:00")})
    result = compare(manifest, tmp_path / "rebuilt", tmp_path / "original")
    assert result.returncode == 0, result.stdout


def test_spef_value_change_fails(tmp_path):
    spef = '*SPEF "IEEE 1481-1998"\n*DESIGN "a"\n*DATE "10:00:00 Monday"\n*D_NET n 1.0\n'
    manifest = bundle(tmp_path / "original", {"a.spef": spef})
    bundle(tmp_path / "rebuilt", {"a.spef": spef.replace("10:00:00", "11:00:00").replace("1.0", "1.1")})
    result = compare(manifest, tmp_path / "rebuilt", tmp_path / "original")
    assert result.returncode != 0
