#!/usr/bin/env python3
import contextlib
import hashlib
import importlib.util
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

FAKE_SIGNOFF = """#!{python}
import json, os, sys
from pathlib import Path
if sys.argv[1:] == ["--version"]:
    print("signoff 0.0 (fake)")
    sys.exit(0)
state = Path(os.environ["FAKE_STATE"])
with open(state / "runs.txt", "a") as handle:
    handle.write(" ".join(sys.argv[1:]) + "\\n")
verdict = (state / "verdict.txt").read_text().strip()
name = Path(sys.argv[2]).stem
if verdict == "CRASH":
    sys.exit(-9 % 256)
folder = Path("build/signoff") / name
folder.mkdir(parents=True, exist_ok=True)
(folder / "report.json").write_text(json.dumps({{"verdict": verdict, "runs": len((state / "runs.txt").read_text().splitlines())}}))
print(f"signoff 0.0: {{name}} (block, asap7)")
print("PASS  design       1 of 1 items passed")
print("        pass files: read")
print(f"SIGNOFF {{verdict}} {{name}}: 1 passed")
sys.exit(0 if verdict in ("PASS", "OPEN") else 1)
"""

CONFIG = """# scratch configuration
include = "signoff/demo.limits.toml"
design = "demo/design.json"

[files]
synth = "build/demo/synth.v"
def = "build/demo/flow/final.def"
gds = "build/demo/flow/final.gds"

[frozen]
start = "build/older/final.def"
keep = ["pins"]
reason = "pins stay"

[[mode]]
name = "full"
sdc = ["constraints/fast/full.sdc"]

[[macro]]
name = "ram"
model = ["models/ram.v"]
"""

DESIGN = {
    "top": "demo",
    "files": ["build/demo/src/top.sv"],
    "bench": {"top": "demo_tb", "files": ["tb/demo_tb.sv"], "data": ["tests/cases"], "plusargs": ["+test=a"]},
    "spec": "doc/spec.rst",
    "flow": {"config": "flow/common.tcl", "sdc": ["constraints/fast/flow.sdc"]},
}

FILES = {
    "signoff/demo.limits.toml": "kind = \"block\"\n",
    "build/demo/src/top.sv": "module demo; endmodule\n",
    "tb/demo_tb.sv": "module demo_tb; endmodule\n",
    "tests/cases/one.beats": "0011\n",
    "doc/spec.rst": "Demo\n====\n",
    "flow/common.tcl": "set x 1\n",
    "constraints/fast/flow.sdc": "source $grade_dir/periods.sdc\n",
    "constraints/fast/full.sdc": "source $grade_dir/periods.sdc\nsource $constraints_dir/ports.sdc\n",
    "constraints/fast/periods.sdc": "set clk_hi_period 0.8333\n",
    "constraints/ports.sdc": "set_input_delay 0.1 [all_inputs]\n",
    "models/ram.v": "module ram; endmodule\n",
    "build/demo/synth.v": "module demo; endmodule\n",
    "build/demo/flow/final.def": "DESIGN demo ;\n",
    "build/demo/flow/final.gds": "GDS\n",
    "build/demo/flow/final.v": "module demo; endmodule\n",
    "build/demo/flow/final.odb": "ODB\n",
    "build/demo/flow/final.spef": "SPEF\n",
    "build/older/final.def": "DESIGN older ;\n",
    "runs/signoff.csv": "name,figure,value\n",
    "signoff/pending": "",
}

MAKEFILE = """SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
PYTHON := {python}
include signoff.mk
"""


def touch_byte(path):
    with open(path, "ab") as handle:
        handle.write(b"\n")


class Scratch(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp(prefix="signoff_resume_"))
        self.project = self.work / "project"
        self.state = self.work / "state"
        self.state.mkdir()
        (self.work / "bin").mkdir()
        fake = self.work / "bin" / "signoff"
        fake.write_text(FAKE_SIGNOFF.format(python=sys.executable))
        fake.chmod(0o755)
        self.verdict("PASS")
        for name in ["scripts/signoff_all.py", "scripts/peak_memory.py", "signoff.mk"]:
            (self.project / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, self.project / name)
        (self.project / "Makefile").write_text(MAKEFILE.format(python=sys.executable))
        (self.project / "signoff/demo.toml").parent.mkdir(parents=True, exist_ok=True)
        (self.project / "signoff/demo.toml").write_text(CONFIG)
        (self.project / "demo").mkdir()
        (self.project / "demo/design.json").write_text(json.dumps(DESIGN, indent=2))
        for name, text in FILES.items():
            (self.project / name).parent.mkdir(parents=True, exist_ok=True)
            (self.project / name).write_text(text)
        (self.project / ".gitignore").write_text("build\n__pycache__/\n")
        self.environment = dict(os.environ, PATH=f"{self.work / 'bin'}:{os.environ['PATH']}",
                                FAKE_STATE=str(self.state))
        self.git("init", "-q")
        self.git("add", "-A")

    def tearDown(self):
        shutil.rmtree(self.work)

    def git(self, *arguments):
        subprocess.run(["git", *arguments], cwd=self.project, check=True, env=self.environment)

    def verdict(self, text):
        (self.state / "verdict.txt").write_text(text + "\n")

    def runs(self):
        path = self.state / "runs.txt"
        return len(path.read_text().splitlines()) if path.exists() else 0

    def make(self, *variables):
        return subprocess.run(["make", "--no-print-directory", "SIGNOFF_CONFIGS=demo", "signoff-demo", *variables],
                              cwd=self.project, env=self.environment, capture_output=True, text=True)

    def kept(self, kind):
        return (self.project / "build/signoff_verdicts" / f"demo.{kind}").read_text()


class Verdicts(Scratch):
    def test_pass_is_kept_and_reused(self):
        first = self.make()
        self.assertEqual(first.returncode, 0, first.stdout)
        self.assertEqual(self.runs(), 1)
        self.assertTrue(self.kept("verdict").startswith("SIGNOFF PASS demo"))
        self.assertIn("PASS  design", self.kept("lines"))
        self.assertNotIn("pass files", self.kept("lines"))
        second = self.make()
        self.assertEqual(second.returncode, 0, second.stdout)
        self.assertEqual(self.runs(), 1)
        self.assertIn("reused: inputs unchanged since SIGNOFF PASS demo", second.stdout)

    def test_one_byte_of_any_input_runs_again(self):
        self.assertEqual(self.make().returncode, 0)
        inputs = ["signoff/demo.toml", "signoff/demo.limits.toml", "demo/design.json", "build/demo/src/top.sv",
                  "tb/demo_tb.sv", "tests/cases/one.beats", "doc/spec.rst", "flow/common.tcl",
                  "constraints/fast/full.sdc", "constraints/fast/periods.sdc", "constraints/ports.sdc",
                  "models/ram.v", "build/demo/synth.v", "build/demo/flow/final.def", "build/demo/flow/final.gds",
                  "build/older/final.def", "runs/signoff.csv"]
        for name in inputs:
            with self.subTest(input=name):
                before = self.runs()
                touch_byte(self.project / name)
                changed = self.make()
                self.assertEqual(changed.returncode, 0, changed.stdout)
                self.assertEqual(self.runs(), before + 1, f"{name} changed but the run was reused")
                self.assertIn(name, changed.stdout)
                again = self.make()
                self.assertEqual(self.runs(), before + 1, f"{name} unchanged but the run was made again")
                self.assertIn("reused:", again.stdout)

    def test_pending_row_and_options_run_again(self):
        self.assertEqual(self.make().returncode, 0)
        (self.project / "signoff/pending").write_text("demo:slack  one path\n")
        self.make()
        self.assertEqual(self.runs(), 2)
        self.make("SIGNOFF_OPTIONS=--release")
        self.assertEqual(self.runs(), 3)
        self.make("SIGNOFF_OPTIONS=--release")
        self.assertEqual(self.runs(), 3)
        self.make()
        self.assertEqual(self.runs(), 4)

    def test_fail_and_open_run_again(self):
        self.verdict("FAIL")
        self.assertNotEqual(self.make().returncode, 0)
        self.assertTrue(self.kept("verdict").startswith("SIGNOFF FAIL"))
        self.assertNotEqual(self.make().returncode, 0)
        self.assertEqual(self.runs(), 2)
        self.verdict("OPEN")
        self.assertEqual(self.make().returncode, 0)
        self.assertEqual(self.make().returncode, 0)
        self.assertEqual(self.runs(), 4)

    def test_run_cut_short_runs_again(self):
        self.verdict("CRASH")
        cut = self.make()
        self.assertNotEqual(cut.returncode, 0)
        self.assertIn("no verdict line", self.kept("verdict"))
        self.assertFalse((self.project / "build/signoff_verdicts/demo.key").exists())
        self.verdict("PASS")
        self.assertEqual(self.make().returncode, 0)
        self.assertEqual(self.runs(), 2)

    def test_report_overwritten_runs_again(self):
        self.assertEqual(self.make().returncode, 0)
        (self.project / "build/signoff/demo/report.json").write_text("{}")
        self.make()
        self.assertEqual(self.runs(), 2)

    def test_missing_input_fails_before_the_run(self):
        self.assertEqual(self.make().returncode, 0)
        for name in ["build/demo/flow/final.gds", "build/older/final.def", "tb/demo_tb.sv", "models/ram.v"]:
            with self.subTest(input=name):
                saved = (self.project / name).read_bytes()
                (self.project / name).unlink()
                missing = self.make()
                self.assertNotEqual(missing.returncode, 0)
                self.assertIn(f"cannot key the inputs: {name}", missing.stdout)
                self.assertEqual(self.runs(), 1)
                (self.project / name).write_bytes(saved)


class Scheduler(Scratch):
    def setUp(self):
        super().setUp()
        spec = importlib.util.spec_from_file_location("scratch_signoff_all", self.project / "scripts/signoff_all.py")
        self.module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(self.module)
        os.environ["PATH"], self.path = self.environment["PATH"], os.environ["PATH"]
        os.environ["FAKE_STATE"] = str(self.state)

    def tearDown(self):
        os.environ["PATH"] = self.path
        os.environ.pop("FAKE_STATE")
        super().tearDown()

    def graph(self):
        module = self.module
        count = f"echo run >> {self.state / 'script_runs.txt'}"
        return [
            module.Step("demo-layout", module.LAYOUT, ["true"]),
            module.Step("signoff demo", module.SIGNOFF, ["make", "--no-print-directory", "SIGNOFF_CONFIGS=demo",
                                                         "signoff-demo"], needs=["demo-layout"]),
            module.script("demo-scripts", ["sh", "-c", count], ["build/demo/flow"], needs=["demo-layout"]),
            module.script("demo-check", ["true"], [], needs=["demo-scripts"]),
        ]

    def schedule(self):
        pools = {self.module.FIRST: 1, self.module.LAYOUT: 3, self.module.SIGNOFF: 1, self.module.SCRIPTS: 2}
        with contextlib.redirect_stdout(io.StringIO()):
            status = self.module.run(self.graph(), pools, self.module.LOGS)
        attempts = sorted(path for path in self.module.LOGS.iterdir() if path.name != "done")
        return status, (attempts[-1] / "results.txt").read_text()

    def script_runs(self):
        path = self.state / "script_runs.txt"
        return len(path.read_text().splitlines()) if path.exists() else 0

    def test_resume_reuses_what_passed(self):
        status, results = self.schedule()
        self.assertEqual(status, 0, results)
        self.assertIn("4 passed (0 reused, 4 run)", results)
        status, results = self.schedule()
        self.assertEqual(status, 0, results)
        self.assertIn("PASS signoff demo (reused", results)
        self.assertIn("PASS demo-scripts (reused", results)
        self.assertIn("4 passed (3 reused, 1 run)", results)
        self.assertEqual((self.runs(), self.script_runs()), (1, 1))
        self.assertEqual(len([path for path in self.module.LOGS.iterdir() if path.name != "done"]), 2)

    def test_tracked_byte_runs_scripts_again(self):
        self.schedule()
        touch_byte(self.project / "doc/spec.rst")
        status, results = self.schedule()
        self.assertEqual(status, 0, results)
        self.assertEqual((self.runs(), self.script_runs()), (2, 2))
        self.assertIn("4 passed (0 reused, 4 run)", results)

    def test_untracked_file_runs_scripts_again(self):
        self.schedule()
        (self.project / "notes.txt").write_text("new\n")
        self.schedule()
        self.assertEqual((self.runs(), self.script_runs()), (1, 2))

    def test_final_file_runs_scripts_again(self):
        self.schedule()
        touch_byte(self.project / "build/demo/flow/final.spef")
        status, results = self.schedule()
        self.assertEqual(status, 0, results)
        self.assertEqual((self.runs(), self.script_runs()), (1, 2))

    def test_missing_final_file_fails(self):
        self.schedule()
        (self.project / "build/demo/flow/final.odb").unlink()
        status, results = self.schedule()
        self.assertEqual(status, 1)
        self.assertIn("FAIL demo-scripts (cannot key the inputs: build/demo/flow/final.odb is missing)", results)
        self.assertIn("FAIL demo-check (not run", results)
        self.assertEqual(self.script_runs(), 1)


class Steps(unittest.TestCase):
    def setUp(self):
        spec = importlib.util.spec_from_file_location("project_signoff_all", ROOT / "scripts/signoff_all.py")
        self.module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(self.module)

    def test_kept_configurations(self):
        names = [step.name for step in self.module.steps()]
        signoffs = sorted(name.split()[1] for name in names if name.startswith("signoff "))
        configs = sorted(path.stem for path in (ROOT / "signoff").glob("*.toml")
                         if not path.name.endswith(".limits.toml"))
        self.assertEqual(signoffs, configs)
        listed = re.search(r"^SIGNOFF_CONFIGS := ((?:.*\\\n)*.*)$", (ROOT / "signoff.mk").read_text(), re.MULTILINE)
        self.assertEqual(sorted(listed.group(1).replace("\\", " ").split()), configs)
        for name in ["layout", "eco", "eco1-layout", "views", "spare-pin-list-check", "spare-layout", "rect-pins-gate",
                     "rect-layout", "rect-lef-pins", "power-lef-pins", "eco2-scripts"]:
            self.assertIn(name, names)
        for name in ["scripts-signoff", "final-report", "eco1-scripts", "fast-layout", "fast-scripts", "spare-scripts"]:
            self.assertNotIn(name, names)

    def test_earlier_releases_held_to_their_sums(self):
        steps = {step.name: step for step in self.module.steps()}
        for label, (path, recorded) in self.module.RELEASED.items():
            step = steps[f"md5 {label}"]
            self.assertEqual(step.command[-3:], ["--md5", path, recorded])
        for name, released in [("eco1-layout", "release 1.0"), ("views", "release 1.1"),
                               ("spare-pin-list-check", "release 1.1"), ("spare-layout", "release 2.0 synthesis"),
                               ("eco2-map-check", "release 2.1")]:
            self.assertIn(f"md5 {released}", steps[name].needs, name)
        self.assertEqual(steps["rect-layout"].needs, ["rect-pins-gate"])

    def test_sum_compare_fails_on_another_file(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "final.def"
            path.write_text("DESIGN demo ;\n")
            recorded = hashlib.md5(path.read_bytes()).hexdigest()
            with contextlib.redirect_stdout(io.StringIO()) as said:
                self.assertEqual(self.module.compare_released(str(path), recorded), 0)
                self.assertEqual(self.module.compare_released(str(path), "0" * 32), 1)
                path.write_text("DESIGN demo ;\n\n")
                self.assertEqual(self.module.compare_released(str(path), recorded), 1)
                path.unlink()
                self.assertEqual(self.module.compare_released(str(path), recorded), 1)
            verdicts = [line.split()[0] for line in said.getvalue().splitlines()]
            self.assertEqual(verdicts, ["PASS", "FAIL", "FAIL", "FAIL"])
            self.assertIn("is missing", said.getvalue())

    def test_release_runs(self):
        commands = {step.name: step.command for step in self.module.steps() if step.pool == self.module.SIGNOFF}
        self.assertEqual(len(commands), 6)
        for name, command in commands.items():
            released = "SIGNOFF_OPTIONS=--release" in command
            self.assertEqual(released, name.startswith("signoff acetate_pim_rect"), name)
            self.assertFalse(any("--record" in word for word in command), name)


if __name__ == "__main__":
    unittest.main(verbosity=2)
