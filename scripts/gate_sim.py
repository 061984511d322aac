"""Gate-level simulation of conc_core netlists with the PDK's cell and macro models."""

import os
import re
import shlex
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SIM_RUN = ROOT / "tools" / "sim_run.sh"
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s", re.MULTILINE)


class SimError(Exception):
    pass


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SimError("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise SimError(f"no IHP SG13G2 views under {path}")
    return path


def cell_models():
    verilog = kit() / "sg13g2_stdcell" / "verilog"
    return [verilog / "sg13g2_udp.v", verilog / "sg13g2_stdcell.v"]


def macro_models(text):
    folder = kit() / "sg13g2_sram" / "verilog"
    names = sorted(set(MACRO.findall(text)))
    if not names:
        return []
    models = [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [folder / f"{name}.v" for name in names]
    return models


def stage(netlist, build, name="netlist.v"):
    """Copy the netlist into the build folder, since the flow may rewrite it during a run."""
    source = Path(netlist)
    if not source.is_file():
        raise SimError(f"no netlist at {source}")
    build.mkdir(parents=True, exist_ok=True)
    copy = build / name
    shutil.copyfile(source, copy)
    return copy


def write_file_list(build, netlist, testbench, text):
    # The macros' timing view feeds its inputs through the timing checks, which are off in these
    # runs, so their functional view is read instead.
    sources = cell_models() + macro_models(text) + [Path(netlist).resolve(), Path(testbench).resolve()]
    for source in sources:
        if not source.is_file():
            raise SimError(f"no model or source at {source}")
    path = build / "files.f"
    path.write_text("".join(["+define+FUNCTIONAL\n"] + [f"{source}\n" for source in sources]))
    return path


def simulate(build, file_list, top, seed, plusargs, log, timeout):
    command = shlex.split(os.environ.get("SIM_RUN", str(SIM_RUN)))
    if "/" in command[0]:
        command[0] = str(Path(command[0]).resolve())
    command += [str(file_list.resolve()), top, str(seed), *plusargs]
    try:
        result = subprocess.run(command, cwd=build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise SimError(f"the simulator could not start: {error}")
    except subprocess.TimeoutExpired:
        raise SimError(f"the simulation did not end within {timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout
