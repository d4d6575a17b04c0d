#!/usr/bin/env bash
# Runs the decoder bench on mutant copies of the decoder RTL; each must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/decoder/unit}/mutants
jobs=${JOBS:-3}

# the decoder sources, as the Makefile takes them
lane_files=" array_decoder bit_fetcher chunk_parser decode_lane lane_fifo match_copier output_window "
sources=("$root/rtl/common/sdp_ram.sv")
for path in "$root"/rtl/lane/*.sv; do
    name=$(basename "$path" .sv)
    [[ $lane_files == *" $name "* ]] || sources+=("$path")
done

# forms|file|sed edit, one planted bug each
mutants=(
    'literal offset token_length|limit_compare.sv|s/< limit\[length\]\[length:0\]/<= limit[length][length:0]/'
    "literal offset token_length|stream_checker.sv|s/low_after\[4:3\] != 2'b00/low_after[4] != 1'b0/"
    "literal offset token_length|stream_checker.sv|s/assign overrun = few \&\& borrow;/assign overrun = 1'b0;/"
    'literal offset token_length|decoder_state.sv|s/discarding <= discarding || discard;/discarding <= discard;/'
    "token_length|token_length_decoder.sv|s/.error(error != '0),/.error(error == 2'b11),/"
    'literal offset token_length|array_bit_buffer.sv|s/assign granule_ready\[stream\] = back_free \&\& !rst;/assign granule_ready[stream] = back_free;/'
    'literal offset token_length|table_builder.sv|s/if (code_end > span)/if (code_end >= span)/'
    "literal offset token_length|array_bit_buffer.sv|s/near <= next_offset < 4'd5;/near <= next_offset < 4'd6;/"
    'literal|literal_decoder.sv|s/assign symbol_data = turn ? {fifo_data\[0\], fifo_data\[1\]}/assign symbol_data = turn ? {fifo_data[1], fifo_data[0]}/'
)

caught=0
total=0
for mutant in "${mutants[@]}"; do
    total=$((total + 1))
    forms=${mutant%%|*}
    rest=${mutant#*|}
    file=${rest%%|*}
    edit=${rest#*|}
    dir=$build/mutant$total
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "${sources[@]}" "$dir/rtl/"
    sed -i "$edit" "$dir/rtl/$file"
    if cmp -s "$dir/rtl/$file" "$root/rtl/lane/$file"; then
        echo "mutant $total ($file): edit did not apply"
        continue
    fi
    binaries=()
    for form in $forms; do binaries+=("$dir/build/$form/Vdecoder"); done
    if ! make -C "$here" "${binaries[@]}" RTL="$(echo "$dir"/rtl/*.sv)" BUILD="$dir/build" JOBS="$jobs" \
            > "$dir/build.log" 2>&1; then
        echo "mutant $total ($file): build failed, see $dir/build.log"
        continue
    fi
    result="not caught"
    for form in $forms; do
        if ! timeout 600 "$dir/build/$form/Vdecoder" > "$dir/$form.log" 2>&1; then
            result="caught by $form, $(grep -c '^FAIL' "$dir/$form.log") failing tests, first: $(grep -m1 '^FAIL' "$dir/$form.log")"
            break
        fi
    done
    [[ $result == caught* ]] && caught=$((caught + 1))
    echo "mutant $total ($file): $result"
done
echo "$caught caught, $((total - caught)) missed"
[ "$caught" -eq "$total" ]
