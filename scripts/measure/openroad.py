import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class Unmeasured(Exception):
    pass


def run(script, work, variables, timeout, threads=4):
    """Runs a Tcl script of scripts/measure in openroad from the project's root."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{Path(script).stem}.log"
    environment = dict(os.environ, THREADS=str(threads), **{key: str(value) for key, value in variables.items()})
    command = ["openroad", "-no_init", "-exit", str(ROOT / "scripts/measure" / script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"openroad did not finish {script} in {timeout} s, see {log}")
    except OSError as error:
        raise Unmeasured(f"openroad cannot start: {error}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        detail = errors[-1] if errors else text.strip().splitlines()[-1:]
        raise Unmeasured(f"openroad stopped in {script} (exit {result.returncode}): {detail}; see {log}")
    return log
