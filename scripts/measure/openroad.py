import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class Unmeasured(Exception):
    pass


def router():
    """The place-and-route tool that tools/tools.mk names for the flow."""
    makefile = ROOT / "tools/tools.mk"
    try:
        found = re.search(r"^PNR_TOOL\s*:?=\s*(\S+)", makefile.read_text(), re.M)
    except OSError as error:
        raise Unmeasured(f"cannot read {makefile}: {error}")
    if not found:
        raise Unmeasured(f"{makefile} names no PNR_TOOL")
    return found[1]


def run(script, work, variables, timeout, threads=4):
    """Runs a Tcl script of scripts/measure from the project's root."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{Path(script).stem}.log"
    environment = dict(os.environ, THREADS=str(threads), **{key: str(value) for key, value in variables.items()})
    # Placement estimates are taken in the router, which prices the clock trunks
    # by the layers that it will route them on, as in the flow. Openroad prices
    # every clock wire at set_wire_rc -clock and reads the SRAM lead 0.09 ns low.
    program = router() if str(variables.get("PARASITICS")) == "placement" else "openroad"
    command = [program, "-no_init", "-exit", str(ROOT / "scripts/measure" / script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"{program} did not finish {script} in {timeout} s, see {log}")
    except OSError as error:
        raise Unmeasured(f"{program} cannot start: {error}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        detail = errors[-1] if errors else text.strip().splitlines()[-1:]
        raise Unmeasured(f"{program} stopped in {script} (exit {result.returncode}): {detail}; see {log}")
    return log
