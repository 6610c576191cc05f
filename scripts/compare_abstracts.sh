#!/usr/bin/env bash
# ============================================================================
# compare_abstracts.sh  The partition's final abstracts against its early ones
# ============================================================================
# Usage: compare_abstracts.sh EARLY_DIR FINAL_DIR
# The top is placed on the abstract written from the partition's clock-tree
# database and routed and signed off against the one written from the
# routed partition. Both abstracts (mvm_partition.lef, the full one, and
# mvm_partition_route.lef, the routing one) must be the same byte for byte.
# Exit 0 only if both pairs exist and are equal.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: compare_abstracts.sh EARLY_DIR FINAL_DIR"
    exit 2
fi
early=$1
final=$2
verdict=0
for view in mvm_partition.lef mvm_partition_route.lef; do
    for dir in "$early" "$final"; do
        if [ ! -s "$dir/$view" ]; then
            echo "FAIL: $dir/$view does not exist or is empty"
            exit 1
        fi
    done
    if cmp -s "$early/$view" "$final/$view"; then
        echo "same: $view"
    else
        echo "FAIL: $view differs between $early and $final"
        diff "$early/$view" "$final/$view" | head -10
        verdict=1
    fi
done
[ $verdict -eq 0 ] && echo "compare_abstracts: pass"
exit $verdict
