# ----------------------------------------------------------------------------
# model_runner.py   Builds and drives the model harness
# ----------------------------------------------------------------------------

import pathlib
import struct
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "model"
HARNESS = ROOT / "tests" / "model" / "model_harness.sv"


def numerics_sources(num_package=None):
    """Table package (when present) and numerics package, in compile order."""
    sources = []
    table = ROOT / "model" / "mce_table_pkg.sv"
    if table.exists():
        sources.append(table)
    if num_package:
        sources.append(pathlib.Path(num_package).resolve())
    else:
        sources.append(ROOT / "model" / "mce_num_pkg.sv")
    return sources


class ModelHarness:
    """One Verilator build of the harness against a given model package."""

    def __init__(self, name="harness", model_package=None, num_package=None):
        self.directory = BUILD / name
        default = ROOT / "model" / "mce_model_pkg.sv"
        self.model_package = pathlib.Path(model_package or default).resolve()
        self.num_package = num_package
        self.binary = self.directory / "obj" / "Vmodel_harness"

    def build(self):
        self.directory.mkdir(parents=True, exist_ok=True)
        sources = numerics_sources(self.num_package) + [self.model_package, HARNESS]
        # -O2 on the C++ side makes the model about eight times faster than
        # the -Os that --binary selects.
        command = ["verilator", "--binary", "-O3", "-CFLAGS", "-O2", "-j", "4",
                   "--top-module", "model_harness", "-Mdir", str(self.directory / "obj")]
        command += [str(source) for source in sources]
        run = subprocess.run(command, cwd=self.directory, capture_output=True, text=True)
        (self.directory / "build.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise RuntimeError(f"model harness build failed, see {self.directory / 'build.log'}")
        return self

    def run(self, commands, name="run", trace=None):
        """Runs command lines and returns the output lines."""
        commands_file = self.directory / f"{name}.in"
        results_file = self.directory / f"{name}.out"
        commands_file.write_text("".join(line + "\n" for line in commands))
        arguments = [str(self.binary), f"+in={commands_file}", f"+out={results_file}"]
        if trace is not None:
            arguments.append(f"+trace={trace}")
        run = subprocess.run(arguments, cwd=self.directory, capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"model harness run failed:\n{run.stdout}{run.stderr}")
        return results_file.read_text().split("\n")[:-1]

    def jobs(self, jobs, name="jobs"):
        """Each job is (beats, lane_mask). Returns (header, sums) integer pairs."""
        lines = [job_line(0, beats, mask) for beats, mask in jobs]
        results = []
        for line in self.run(lines, name):
            header, sums = line.split()
            results.append((int(header, 16), int(sums, 16)))
        return results

    def coefficients(self, parameter_sets, name="coefficients"):
        """Each set is (kappa, theta, xi, rho, dt). Returns 21 words per set."""
        lines = ["1 " + " ".join(f"{double_bits(value):016x}" for value in parameters)
                 for parameters in parameter_sets]
        return [[int(word, 16) for word in line.split()] for line in self.run(lines, name)]

    def trace(self, beats, lane_mask, lane, name="trace"):
        """Branch codes of one lane, one string per step index."""
        trace_file = self.directory / f"{name}.txt"
        self.run([job_line(2, beats, lane_mask) + f" {lane}"], name, trace=trace_file)
        return trace_file.read_text().split()


def double_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def job_line(command, beats, lane_mask):
    return f"{command} " + " ".join(f"{beat:064x}" for beat in beats) + f" {lane_mask:02x}"


def decode_result(header, sums):
    return {
        "tag": header & 0xFFFF,
        "paths": (header >> 16) & 0x3FFF,
        "flags": (header >> 32) & 0xFFFF,
        "invalid": (header >> 48) & 0x3FFF,
        "quad": (header >> 64) & 0xFFFFFFFF,
        "exp": (header >> 96) & 0xFFFFFFFF,
        "sum": sums & (2**64 - 1),
        "squares": sums >> 64,
    }
