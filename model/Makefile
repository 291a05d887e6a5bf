CC = gcc
CFLAGS = -O2 -std=gnu11 -Wall -Wextra
BUILD = ../build/model

LIBRARY = fp32.c solver.c score.c fivept.c scene.c frame.c
PROGRAMS = frame_expect solver_check

OBJECTS = $(LIBRARY:%.c=$(BUILD)/%.o)

all: $(PROGRAMS:%=$(BUILD)/%)

$(BUILD)/%.o: %.c $(wildcard *.h) | $(BUILD)
	$(CC) $(CFLAGS) -c -o $@ $<

$(BUILD)/libmodel.a: $(OBJECTS)
	$(AR) rcs $@ $^

$(BUILD)/%: %.c $(BUILD)/libmodel.a
	$(CC) $(CFLAGS) -o $@ $< $(BUILD)/libmodel.a -lm

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
include cases.mk
