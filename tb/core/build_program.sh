#!/bin/sh
# Assemble one test program into a hex image of 32-bit words for $readmemh
set -eu

source_file=$1
hex_file=$2
object_file=${hex_file%.hex}.o
binary_file=${hex_file%.hex}.bin

llvm-mc -triple=riscv32 -mattr=+m -filetype=obj "$source_file" -o "$object_file"
llvm-objcopy -O binary --only-section=.text "$object_file" "$binary_file"
od -An -v -w4 -tx4 --endian=little "$binary_file" > "$hex_file"
test -s "$hex_file"
