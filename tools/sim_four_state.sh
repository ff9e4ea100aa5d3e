#!/bin/sh
exec poppy sim "$@"
