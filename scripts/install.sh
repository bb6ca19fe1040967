#!/bin/bash
# Install the packages that the checks use
set -eu

# Install Debian packages that are missing
packages=""
for entry in make:make sha256sum:coreutils python3:python3 git:git; do
    command -v "${entry%%:*}" > /dev/null || packages="$packages ${entry#*:}"
done
if [ -n "$packages" ]; then
    echo "installing:$packages"
    apt-get update
    apt-get install -y --no-install-recommends $packages
fi

# Require the machine's EDA tools, which no registry serves
missing=0
for tool in signoff verilator yosys openroad sta iverilog vvp klayout; do
    if command -v "$tool" > /dev/null; then
        echo "found $tool: $(command -v "$tool")"
    else
        echo "missing tool: $tool (part of the chip machine image)"
        missing=1
    fi
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing: FLOW_HOME with the asap7 platform"; missing=1; }
exit $missing
