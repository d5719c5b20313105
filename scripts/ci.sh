#!/usr/bin/env bash
# Checks run at every landing

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

config=signoff/siarnaq_adr.toml
placed=build/place/siarnaq_adr.placed

step vectors make cases-check
step function signoff run $config --only lock,design,bench,coverage,mutants --out build/signoff/ci
step four-state make bench-four-state
step two-engines make bench-engines2
step synthesis make synth
step macros python3 scripts/check_macros.py build/synth/siarnaq_adr.v
step global-placement make gpl-check
step placement make place
step floorplan make place-check
step gate-level make gate
step equivalence make equiv EQUIV_NETLIST=$placed.v
step early signoff run $config --early $placed.def

finish
