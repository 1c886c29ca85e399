#!/usr/bin/env bash
exec tclsh "$(dirname "$0")/prove.tcl" "$@"
