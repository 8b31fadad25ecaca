#!/bin/bash
# Passes only if a check fails on its bad input with every expected message: expect_failure.sh 'TEXT[;TEXT..]' COMMAND..
set -uo pipefail

expected=$1
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E '^(FAIL|OPEN|flat |shares:|scan shift:|xcheck )' | tail -8

if [ "$status" -eq 0 ]; then
    echo "selftest: the check passed its bad input"
    exit 1
fi
IFS=';' read -ra texts <<< "$expected"
for text in "${texts[@]}"; do
    if ! grep -qF -- "$text" <<< "$output"; then
        echo "selftest: the check failed, but without '$text'"
        printf '%s\n' "$output" | tail -20
        exit 1
    fi
done
echo "selftest: failed as expected ($expected)"
