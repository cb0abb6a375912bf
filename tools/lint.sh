#!/usr/bin/env bash
# One unit read by gatesyn under its rules for hand-written RTL. The kit's models are trusted
# and the gating cell stays a black box, since its model holds a primitive latch.
set -euo pipefail

trusted=()
for model in $LINT_MODELS; do
    trusted+=(--ours "$model")
done

exec gatesyn lint --top "$LINT_TOP" --rules chip --gate sg13g2_slgcp_1 -I "$LINT_INCLUDE" "${trusted[@]}" $LINT_SOURCES
