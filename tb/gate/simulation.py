"""Gate-level simulation runs"""

import os
import shutil
import subprocess
import sys
import time


def say(message):
    print(message, flush=True)


def missing_inputs(paths):
    """Name every input that is absent or empty."""
    problems = []
    for path in paths:
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty {path}")
    return problems


def netlist_problems(netlist, top):
    problems = missing_inputs([netlist])
    if problems:
        return problems
    with open(netlist) as handle:
        for line in handle:
            if line.split()[:2] == ["module", top] or line.startswith(f"module {top}("):
                return []
    return [f"no module {top} in {netlist}"]


def run(command, log_path, pass_line, fail_line):
    """Run the simulator, echo and log its output, and judge it by exit status and verdict line."""
    if not command:
        return False, "no simulator command given"
    if shutil.which(command[0]) is None:
        return False, f"simulator {command[0]} not found"

    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    say(f"running {' '.join(command[:2])} ..., log {log_path}")
    start = time.time()
    verdicts = []
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            text = line.rstrip("\n")
            if text in (pass_line, fail_line):
                verdicts.append(text)
            say(f"  {text}")
        status = process.wait()
    seconds = time.time() - start
    say(f"simulation ended with exit status {status} after {seconds:.1f} s")

    if status != 0:
        return False, f"exit status {status}"
    if verdicts != [pass_line]:
        return False, f"no single {pass_line!r} line in the output"
    return True, f"{seconds:.1f} s"


def finish(name, passed, detail):
    say(f"{'PASS' if passed else 'FAIL'}: {name} ({detail})")
    sys.exit(0 if passed else 1)
