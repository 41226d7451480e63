#!/bin/bash
# Deliberate test bug for the scaled IR check (scripts/ir_scaled.tcl): a signoff report.json without its IR drop figure
set -euo pipefail

jq 'del(.figures.ir_drop_pct)' "${1:?signoff report.json}" > "${2:?output report.json}"
