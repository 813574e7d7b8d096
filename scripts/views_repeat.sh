#!/bin/bash
# -----------------------------------------------------------------------------
# views_repeat.sh : writes the timing models of one routed database in four
# folders and compares them byte for byte
#
#   scripts/views_repeat.sh DATABASE REVISION WORK [VIEWS_SCRIPT]
#
# Folders first and second are started side by side, first writing the
# corners slow, typical, fast and second fast, typical, slow, one session a
# corner as the flow does. Folders padded and heap then write them again side
# by side, padded with 3,000 bytes more in the environment and heap with
# glibc's mmap threshold at 4 KiB, which move the tool's heap objects.
# The second of these made the writer of release 1.0 put the clk and hclk
# groups of hresetn the other way round. Every model of the four folders
# must be the same file. VIEWS_SCRIPT (flow/views.tcl unless given) lets an
# older writer be tried the same way.
# Exits 0 only if all twelve models were written and every corner agrees.
# -----------------------------------------------------------------------------
set -u
database=$(realpath "$1")
revision=$2
work=$(realpath -m "$3")
repo=$(realpath "$(dirname "$0")/..")
script=$(realpath "${4:-$repo/flow/views.tcl}")
threads=${THREADS:-2}

[ -f "$database" ] || { echo "views_repeat: no database $database"; exit 1; }
[ -f "$script" ]   || { echo "views_repeat: no script $script"; exit 1; }

# Each folder looks like a checkout with build/REVISION/final.odb, so that
# the models name the same origin
folders="first second padded heap"
rm -rf "$work"
for folder in $folders; do
    mkdir -p "$work/$folder/build/$revision" "$work/$folder/flow"
    for entry in "$repo"/*; do
        case $(basename "$entry") in build|flow) ;; *) ln -s "$entry" "$work/$folder/" ;; esac
    done
    cp "$repo"/flow/*.tcl "$work/$folder/flow/"
    cp "$script" "$work/$folder/flow/views.tcl"
    ln -s "$database" "$work/$folder/build/$revision/final.odb"
done

write() {
    local folder=$1
    shift
    for view in "$@"; do
        (cd "$work/$folder" && STAGE_DIR=build/$revision REVISION=$revision THREADS=$threads \
            SYNTH_NETLIST=unused TIMING_DRIVEN=1 CELL_AREA_UM2=0 VIEW=$view \
            openroad -no_init -no_splash -exit flow/views.tcl > "views_$view.log" 2>&1) \
            || echo "views_repeat: $folder $view failed"
        echo "views_repeat: $folder $view written $(date -u +%T)"
    done
}

write first slow typical fast &
write second fast typical slow &
wait
PADDING=$(head -c 3000 /dev/zero | tr '\0' x) write padded typical slow fast &
GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096 write heap typical fast slow &
wait

status=0
for corner in slow typical fast; do
    reference=$work/first/build/$revision/views/ntn_sync_engine_$corner.lib
    for folder in $folders; do
        model=$work/$folder/build/$revision/views/ntn_sync_engine_$corner.lib
        if [ ! -s "$model" ]; then
            echo "views_repeat: $folder has no $corner model"
            status=1
        elif cmp -s "$reference" "$model"; then
            echo "views_repeat: $corner $folder same as first ($(sha256sum < "$model" | cut -c1-16))"
        else
            echo "views_repeat: $corner $folder DIFFERS from first: $(cmp "$reference" "$model" | sed 's/.*differ: //')"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "views_repeat: PASS" || echo "views_repeat: FAIL"
exit $status
