#!/bin/sh
# Slice lint and unit testbench

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
bench_dir="$root/tests/cases/slice"
seed=${SEED:-1}
steps=${*:-lint verilator overflow}

# Take another copy of the RTL or another build folder when asked
rtl_dir=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/slice_rtl}
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

mkdir -p "$out"

sram_models="$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

rtl_files=""
for module in sba_slice parity_engine inflight_entry write_path write_queue read_path \
        inflight_table bist_collar sram_sp_512x64 sram_tp_256x32 reset_sync clock_gate \
        clock_gate_low storage_latch; do
    rtl_files="$rtl_files $rtl_dir/$module.v"
done

status=0

# Pass a run only on its own BENCH PASS line and no failure
bench_verdict() {
    grep -qx 'BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

for step in $steps; do
    case $step in
    lint)
        echo "lint: Verilator -Wall"
        library_args=""
        for file in $sram_models "$bench_dir/clock_gate_cell.sv" "$bench_dir/latch_cells.sv"; do
            library_args="$library_args -v $file"
        done
        for entries in 16 8 24; do
            if verilator --lint-only -Wall -DFUNCTIONAL -I"$rtl_dir" --top-module sba_slice \
                    -GINFLIGHT_ENTRIES=$entries "$bench_dir/lint.vlt" $rtl_files $library_args \
                    > "$out/lint_verilator_$entries.log" 2>&1; then
                echo "lint: Verilator clean with $entries entries"
            else
                grep '^%' "$out/lint_verilator_$entries.log" | head -20
                echo "lint: Verilator FAILED with $entries entries"
                status=1
            fi
        done

        echo "lint: Yosys read_slang and check, with the macros as black boxes"
        if (cd "$out" && TMPDIR=/tmp yosys -p "read_liberty -lib $liberty;
                read_verilog -lib -DFUNCTIONAL $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist.v;
                read_slang -I$rtl_dir --top sba_slice $rtl_files;
                hierarchy -check -top sba_slice;
                proc;
                flatten;
                check -assert" > lint_slang.log 2>&1) \
                && grep -q 'Build succeeded: 0 errors, 0 warnings' "$out/lint_slang.log"; then
            echo "lint: read_slang clean"
        else
            grep -iE 'warning|error' "$out/lint_slang.log" | head -20
            echo "lint: read_slang FAILED"
            status=1
        fi
        ;;
    verilator | overflow)
        # Shrink the table to four entries for the overflow run, which plain traffic can't fill
        if [ $step = overflow ]; then
            parameters="-GENTRIES=4"
            plusargs="+test=overflow"
        else
            parameters=""
            plusargs=""
        fi

        echo "$step: building the testbench"
        rm -rf "$out/obj_$step"
        if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $parameters \
                -I"$rtl_dir" --top-module tb_sba_slice -Mdir "$out/obj_$step" \
                "$bench_dir/tb_sba_slice.sv" "$bench_dir/clock_gate_cell.sv" "$bench_dir/latch_cells.sv" $rtl_files $sram_models \
                > "$out/build_$step.log" 2>&1; then
            tail -20 "$out/build_$step.log"
            echo "$step: build FAILED"
            status=1
            continue
        fi

        echo "$step: running with seed $seed"
        "$out/obj_$step/Vtb_sba_slice" +seed=$seed $plusargs | tee "$out/sim_$step.log"
        bench_verdict "$out/sim_$step.log" || status=1
        ;;
    *)
        echo "unknown step $step"
        status=1
        ;;
    esac
done

if [ $status -eq 0 ]; then
    echo "slice checks passed: $steps"
else
    echo "slice checks FAILED"
fi
exit $status
