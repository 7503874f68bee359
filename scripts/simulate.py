# Simulation runs for the checks

import glob
import os
import re
import shlex
import subprocess
import time

KIT_SUFFIX = re.compile(r"^(\s*\w+_ASAP7_75t)_(?:L|SL)(?=\s)", re.M)


def kit_netlist(netlist, path):
    """Copy a netlist with its LVT and SLVT cells renamed to the kit's models, which come in one threshold only."""
    with open(netlist) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(KIT_SUFFIX.sub(r"\1_R", text))


def kit_models(folder):
    # Leave out dff.v, which repeats the flops of the SEQ file. empty.v holds the physical cells.
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    empty = os.path.join(folder, "empty.v")
    return models + [empty] if models and os.path.isfile(empty) else models


def run(template, sources, top, work, name, timeout, say):
    """Run one simulation; return (exit code or None, log path, seconds, problem)."""
    files = os.path.join(work, f"{name}.f")
    with open(files, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    command = [word.replace("{files}", files).replace("{top}", top).replace("{work}", work)
               for word in shlex.split(template)]
    log = os.path.join(work, f"{name}.log")
    say(f"{name}: simulating {top}, log in {log}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, log, time.time() - start, f"no result after {timeout} s"
    except OSError as error:
        return None, log, time.time() - start, f"cannot start the simulator: {error}"
    seconds = time.time() - start
    say(f"{name}: the simulator ended with code {result.returncode} after {seconds:.1f} s")
    return result.returncode, log, seconds, None
