#!/bin/sh
# Four-state simulation of a file list, from X and without timing
exec poppy sim -nospecify --threads 4 -f "$1" --top "$2"
