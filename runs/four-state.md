# Four-state run of the top level

The release asks for a short four-state run under Icarus that shows no
unknown control output after reset. `make test-four-state` does this on
eltanin_top with the cell models of sim/cells and the testbench
tb/fourstate/tb_four_state.sv. Icarus 13 does not read the RTL itself (see
below), so the run uses the design as read_slang, the synthesis front end,
elaborates it: the hierarchy is kept, nothing is optimised, `$bwmux` cells are
split into gates (`bwmuxmap`) and the result is written back as Verilog. Every
process of that model is a set of multiplexers, and an unknown select then
gives an unknown result where an `if` in the RTL would take its else branch.
The model therefore tends to show more X than the RTL would, not less.

The testbench starts the 25 MHz oscillator, the 100 MHz trace clock with
idle frames on all 17 lanes and the 125 MHz PHY receive clock, and holds every
other input at its idle level from the first cycle. The SDRAM data pins carry
pull-downs and MDIO a pull-up, so a pin that nothing drives reads as a board
would read it. Every domain starts in reset, and the check starts once both
PLL models have locked and every reset has been released. From then on, every
output is sampled every 250 ps, at odd multiples of 125 ps so that no sample
falls on a clock edge, and any X or Z is an error.

| Checked | Allowed to be Z |
|---|---|
| eth_txc, eth_txd, eth_tx_ctl, eth_mdc, eth_reset_n | never |
| sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm | never |
| reload_n, led | never |
| the probe's drive of sdram_dq and eth_mdio | while its enable (sdram_dq_oe, eth_mdio_oe) is low |
| sdram_dq_oe, eth_mdio_oe, delay_loadn, delay_move, delay_direction (inside eltanin_top) | never |

The testbench also fails on an input that is unknown after the first
oscillator cycle (the SDRAM data pins only while the probe does not drive
them), on a domain that is not in reset at 100 ns or still in reset after
60 us, and on a run that takes no sample.

## Result

On commit c4c24eb, `make test-four-state` passed in 2 min 11 s, the main run
and the planted run below together (3 min 5 s on 35511be, with the same
checks, while the machine was busier). The main run checks 60 us after
reset, which goes past the end of lane training at 54.4 us.

```
2580.000 ns: both PLLs locked
2597.000 ns: eth_rx domain out of reset
2600.000 ns: eth_tx domain out of reset
2603.000 ns: trace domain out of reset
2605.000 ns: sdram domain out of reset
2613.333 ns: decode domain out of reset
2630.000 ns: bus domain out of reset
54383.000 ns: lane training done
23 outputs known after reset, 0 unknown
test-four-state: no unknown output after reset: pass
```

Each output is known from the time below on, and none was unknown in any
sample after reset.

| Output | Known from (ns) |
|---|---|
| eth_mdc, eth_reset_n, reload_n, eth_mdio_oe and the eth_mdio drive | 0.125 |
| delay_loadn, delay_move, delay_direction | 3.125 |
| eth_txc, eth_txd, eth_tx_ctl | 64.125 |
| sdram_clk, the SDRAM commands, address, sdram_dqm, sdram_dq_oe and the sdram_dq drive | 65.125 |
| led | 70.125 |

The outputs are known long before the resets are released because the
registers behind them are reset asynchronously while the PLLs lock, and
the output cells take known data at their first clock edge. The Ethernet
outputs are constants until the host link is in the image.

A longer run on commit ccf70c5 (the same RTL and checks),
`make test-four-state-run FOUR_STATE_CHECK_NS=150000 BUILD=build/long`, checked 150 us after reset in
5 min 15 s and passed with 23 outputs known. It covers the SDRAM start-up:
clock enable high at 102.6 us, then 1 mode register set, 8 refreshes,
8 precharges, 1 activate and 12 reads, which read zero from the pulled
bus.

## Trace traffic

`make test-four-state-traffic` (commit c4c24eb) runs the same testbench with
the lane file and events of the basic case. Traffic starts 5 us after the
second refresh, the capture is started at tick 8,092 as in `make test-top`,
and the check goes on until 5 us after the lane file ends. It fails, in
5 min 1 s:

```
108638.000 ns: trace traffic starts from build/fourstate/traffic/basic/lanes.hex
189555.000 ns: tick 8092 capture start
189835.125 ns: ERROR: sdram_cas_n unknown (...x)
189835.125 ns: ERROR: sdram_we_n unknown (...x)
189835.125 ns: ERROR: sdram_dq_oe unknown (...x)
189845.125 ns: ERROR: sdram_ras_n unknown (...x)
193055.125 ns: ERROR: sdram_cke unknown (...x)
208558.000 ns: trace traffic ends after 9992 clocks
SDRAM commands after reset: mode 1, refresh 13, precharge 15, activate 3, write 12, read 12
14 outputs known after reset, 9 unknown
```

Waveforms of the idle run and of the traffic run trace the X back to the
first decode cycle after reset. At 2,626.667 ns the shared parser window's
hunt tests the ring byte at its start position (`hunt_found[control.start]`,
from `is_sync` and `complete`), although the ring is empty and that byte has
never been written, because the ring has no reset. `drained`, and with it
every `ring_enable`, becomes unknown. The X then runs through the parser's
group register and the trigger unit's output record into the record FIFO,
whose write enable (`records.in_valid`) is unknown from 2,920 ns on and
whose read side holds `out_valid` unknown from 3,005 ns on. The SDRAM
capture ignores the FIFO while no capture runs, so the outputs stay known
until the capture starts. The `run_write` decision of each control copy
then reads the unknown valid, and the commands follow 280 ns after the
start.

`drained` is formed with `&` and `|` only, so a simulation of the RTL would
carry the same X into the ring write enables. Whether the `if` statements
of the RTL downstream would stop it before the record FIFO, where the
elaborated model does not, was not established. On the hardware the ring is
zero after configuration, but after a decode-domain reset in traffic it
holds the bytes of the last run, and the hunt's first decision then depends
on them.

The per-beat table parser (runs/ooc-shared-parser.md, fourth attempt)
replaced the ring. Each core's last eight bytes start from their initial
value, the hunt from reset never reads them, and the pipeline registers
without a reset are used only behind a valid tag. `make
test-four-state-traffic` on the RTL of commit a59c173 then passed:

```
208558.000 ns: trace traffic ends after 9992 clocks
SDRAM commands after reset: mode 1, refresh 16, precharge 18, activate 6, write 654, read 12
23 outputs known after reset, 0 unknown
test-four-state-traffic: no unknown output in traffic: pass
```

The traffic run stays outside make check. It took about 15 minutes here,
beside other jobs.

## Planted fault

`make test-four-state` also runs `test-four-state-planted`. It copies rtl/ to
the build folder, removes the reset of the LED heartbeat counter in the copy
of eltanin_core (`if (bus_rst) heartbeat <= heartbeat;`), checks that exactly
one line changed, and runs the same testbench for 1 us after reset. The run
must report the LED unknown, and it does:

```
2630.125 ns: ERROR: led unknown (...011x)
  led                never known            4000 unknown
22 outputs known after reset, 1 unknown
test-four-state: unknown LED of the planted copy caught (pass)
```

## What Icarus 13 does not read

`make test-four-state-rtl` compiles the RTL itself with `iverilog -g2012`. It
fails at the parser on two named assignment patterns, and an attempt with
those two changed (below) fails in elaboration. Elaborated one module at a
time, 29 of the 52 modules (the five cell models included) read cleanly and
23 do not, 13 of them ending on an assertion inside Icarus that hides any
later error. The constructs are used throughout the RTL:

| Construct | Example | Where |
|---|---|---|
| member of an element of an unpacked array of structures | `copy_voted[k].full` | skid buffer, async FIFO, frame assembly, deformatter, merge, shared parser window, trigger filter, match table, record FIFO: Icarus aborts |
| variable index after a member | `cur.close_pending[p]`, `next.left[j] = ...` | deformatter, frame assembly, lane training, bank slice, shared parser, merge, trigger, SDRAM capture, record FIFO |
| variable index into a packed array followed by a further select | `bits[l][7:0]`, `history[k][l][1:0]` | capture lanes, lane training |
| enumeration assigned from a conditional without a cast | `phase = enable ? P_PICK : P_SETTLE` | lane training, SDRAM capture |
| named or replicated assignment patterns | `'{name: value}`, `'{3{1'b0}}` | SDRAM capture, core |

The first kind is the register-copy style of every triplicated unit, and the
second is used in about 150 places, so the RTL reads in Icarus only after a
rewrite of every triplicated unit.

## Syntax changes

These changes were made so that the files below read in Icarus as far as the
constructs above allow, and each one is read the same way by Verilator and
read_slang.

| File | Change | Reason |
|---|---|---|
| rtl/bank/bank_array_slice.sv | CONTROL_RESET from a constant function | Icarus does not parse a named pattern with `default` |
| rtl/parser/shared_parser_window.sv | CONTROL_RESET from a constant function | the same |
| rtl/trigger/trigger_filter.sv | CTRL_RESET from a constant function, and the watermark tree input as a positional pattern | the same, and named patterns |
| rtl/parser/shared_parser_decoder.sv | STATE_RESET as `'0`, and each copy's outcome of `advance()` kept in a variable before its `.state` is taken | named pattern of zeros, and Icarus does not parse a member of a function call |
| rtl/merge/merge_bound.sv | four positional patterns for the bound entries | named patterns |
| rtl/common/tmr_field.sv | port default `'{'0, '0, '0}` | `'{default: '0}` |
| sim/cells/DELAYF.sv | transport delay as `Z <= #(tap * TAP_PS) A` | Icarus does not allow automatic variables in a fork |
| sim/cells/EHXPLLL.sv | feedback path compared through a string variable | Icarus aborts on a constant compare of strings of different lengths |

The same patterns in rtl/sdram/sdram_capture.sv (`shared_inputs`) and
rtl/top/eltanin_core.sv (`'{3{1'b0}}`) were left as they are, because
changing them does not let the RTL read while the other constructs remain.

Each changed RTL module was checked against main (654a162) with Yosys, both
elaborated with read_slang, flattened, memories mapped and asynchronous
resets made synchronous, then `equiv_make`, `equiv_simple -seq 2`,
`equiv_induct -seq 2` and `equiv_status -assert`:

| Module | Equivalence cells proven |
|---|---|
| tmr_field | 41 of 41 |
| merge_bound | 518 of 518 |
| shared_parser_decoder | 8,482 of 8,482 |
| shared_parser_window | 7,800 of 7,800 |
| trigger_filter | 18,327 of 18,327 |

For bank_array_slice the memory mapping did not finish in 15 minutes, so its
elaborated RTLIL was compared as text instead, and with the attributes and
the numbers of the generated names removed the two are the same.

## Other checks on the branch

| Command | Commit | Result | Time |
|---|---|---|---|
| `make lint` | 330be2c | 64 files clean | 13 s |
| `make lint-top` | 330be2c | clean | 20 s |
| `PYTHON_CPU_COUNT=3 make synth` | 330be2c | 21 partitions, 29,438 TRELLIS_FF, 58,321 LUT4, 134 DP16KD | 3 min 29 s |
| `make test-top` | 330be2c | 19 passed, 0 failed | 3 min 41 s |

On f701b21, whose RTL is that of 330be2c, `make lint` (12 s) and `make
lint-top` (19 s) were clean again, `make test-top` passed 19 of 19 in
3 min 28 s, and `make synth` found its netlist up to date because none of
its inputs had changed.

`PYTHON_CPU_COUNT=3` limits the synthesis to three Yosys processes at a time
on the shared machine, and changes nothing else.

## Not run or not checked

- The four-state run of the RTL itself, which Icarus 13 does not read.
- The X of the parser window's hunt was traced, not fixed. The run after
  reset passes only because no capture is started in it.
- Apart from the parser window's `drained`, no comparison was made of
  where the RTL would hide an X that the elaborated model shows, or the
  reverse.
- Pulses of X shorter than the 250 ps sampling step are not seen.
- The SDRAM is a pulled bus, not a device model, so the reads return zero and
  no written data is read back.
- The host link and the supervisor are not in the image, so their outputs
  are checked only as the constants that stand in for them.
