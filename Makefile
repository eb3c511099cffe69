# Jubbah-VCR build: make (all results), make ci, make signoff
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
DESIGN := vcr

.PHONY: all ci signoff
all: place

include mk/*.mk
