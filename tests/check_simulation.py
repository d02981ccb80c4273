# =============================================================================
# check_simulation.py : simulation runs shared by the own checks
# =============================================================================
"""File lists, kit models and simulator runs for the own check scripts.

The simulator command is a template from the make include in tools/, with
{files}, {top} and {seed} filled in here and {plusargs} replaced by the
run's plusargs.
"""

import json
import os
import shlex
import signal
import subprocess
import time
from pathlib import Path

CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class CheckError(Exception):
    """An input is missing or a run can't be judged."""


def design_files(design_json):
    """RTL sources and SRAM names of a design description."""
    try:
        design = json.loads(Path(design_json).read_text())
        srams = [name for name in design["macros"] if name.startswith(SRAM_PREFIX)]
        return [Path(name) for name in design["files"]], srams
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"can't read {design_json}: {error}")


def kit_models(cell_dir, sram_dir, macros, cores=None):
    """The kit's cell and SRAM models, read where they lie."""
    files = [Path(cell_dir) / name for name in CELL_MODELS]
    files += cores if cores else [Path(sram_dir) / name for name in SRAM_CORES]
    files += [Path(sram_dir) / f"{macro}.v" for macro in macros]
    return files


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))


def write_file_list(path, files):
    require(files)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def simulate(template, file_list, top, log, seed=1, plusargs=(), timeout=300):
    """Runs one simulation. Returns (exit code or None on a time-out, seconds, log text)."""
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            command += list(plusargs)
        else:
            command.append(word.format(files=file_list, top=top, seed=seed))
    if not command:
        raise CheckError("empty simulator command")

    # The simulator starts build processes of its own, so a run that times
    # out is ended with its whole process group.
    start = time.monotonic()
    with open(log, "w") as output:
        output.write("# " + shlex.join(command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"can't start the simulator: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    text = Path(log).read_text(errors="replace")
    if code is None:
        text += f"\ntimed out after {timeout} s\n"
    return code, seconds, text
