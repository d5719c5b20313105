#!/usr/bin/env python3
"""Known control outputs after reset"""

import argparse

import simulation
from simulation import say


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--require", action="append", default=[], help="a file the simulation reads")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after the resets")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    name = f"known outputs after reset of {arguments.netlist}"

    # Check the inputs
    problems = simulation.netlist_problems(arguments.netlist, "siarnaq_adr")
    problems += simulation.missing_inputs(arguments.require)
    if arguments.cycles < 1:
        problems.append(f"{arguments.cycles} cycles asked for")
    if problems:
        for problem in problems:
            say(f"ERROR {problem}")
        simulation.finish(name, False, "inputs missing")

    # Run four-state from reset
    say(f"functional mode, {arguments.cycles} core cycles after both resets")
    passed, detail = simulation.run(command + [f"+cycles={arguments.cycles}"], arguments.log,
                                    "RESET KNOWN PASS", "RESET KNOWN FAIL")
    simulation.finish(name, passed, detail)


if __name__ == "__main__":
    main()
