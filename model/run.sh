#!/bin/sh
set -e

out=${1:-build/model}
mkdir -p "$out"

# OPERATIONS MODEL
rumur --threads 2 --deadlock-detection stuck --output "$out/egr_operations.c" model/egr_operations.m
gcc -O2 -mcx16 -o "$out/egr_operations" "$out/egr_operations.c" -lpthread
"$out/egr_operations" > "$out/egr_operations.txt" || { tail -n 60 "$out/egr_operations.txt"; exit 1; }
grep -A 6 '^Status' "$out/egr_operations.txt"

# PIPELINE MODEL
rumur --threads 2 --output "$out/egr_pipeline.c" model/egr_pipeline.m
gcc -O2 -mcx16 -o "$out/egr_pipeline" "$out/egr_pipeline.c" -lpthread
"$out/egr_pipeline" > "$out/egr_pipeline.txt" || { tail -n 60 "$out/egr_pipeline.txt"; exit 1; }
grep -A 6 '^Status' "$out/egr_pipeline.txt"
