# Place and route tool

LAYOUT_EXE ?= /usr/local/bin/laypnr
