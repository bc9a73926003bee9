#!/bin/sh
# Layout tool launcher

exec laypnr -exit "$@"
