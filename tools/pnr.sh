#!/bin/sh
exec laypnr -no_init -no_splash -exit -threads "${PNR_THREADS:-4}" -log "$2" "$1"
