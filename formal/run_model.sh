#!/bin/sh
# usage: run_model.sh MODEL OUTDIR [VARIANT MESSAGE]
# VARIANT 0 must finish clean; any other variant must stop on MESSAGE.
set -eu

model=$1
out=$2
variant=${3:-0}
expected=${4:-}

name=$(basename "$model" .m)
if [ "$variant" != 0 ]; then
    name=${name}_variant$variant
fi
mkdir -p "$out"

sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$model" > "$out/$name.m"
if ! grep -q "^  VARIANT: $variant;" "$out/$name.m"; then
    echo "FAIL $name: no VARIANT constant in $model"
    exit 1
fi

rumur --quiet --colour off --deadlock-detection stuck --threads 4 \
    --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

status=0
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
elapsed="$(( $(date +%s) - start )) s wall"
explored=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$out/$name.log" | tr -s ' \t' ' ' || true)

first_error() {
    {
        grep -A2 'error trace for' "$out/$name.log" | tail -1
        grep -E 'liveness property .* violated|cover .* not hit' "$out/$name.log"
    } | sed 's/^[[:space:]]*//; /^$/d' | head -1
}

if [ "$status" = 124 ]; then
    echo "FAIL $name: stopped after 300 s"
    exit 1
fi
if [ -z "$explored" ]; then
    echo "FAIL $name: no state count in $out/$name.log"
    exit 1
fi

if [ "$variant" = 0 ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "PASS $name:$explored ($elapsed)"
        exit 0
    fi
    echo "FAIL $name: $(first_error)"
    exit 1
fi

found=$(first_error)
if [ "$status" != 0 ] && printf '%s\n' "$found" | grep -qF -- "$expected"; then
    echo "PASS $name fails as expected: $found;$explored ($elapsed)"
    exit 0
fi
echo "FAIL $name: expected '$expected', got '${found:-no error}'"
exit 1
