# Hold check of a routed run and its planted case

nextpnr-ecp5 0.11.1 analyses hold after routing, but its log prints `N Hold/min time violations (showing 10 worst paths)` only when N is above zero, followed by one `Hold/min time violation for ...` block a path. A clean run has no hold line at all. The JSON report (`--report`) carries no hold figure. `syn/report.py` therefore read every earlier routed run as "not analysed".

## What the summary does now

`syn/report.py` takes the hold figure from the part of the log after the last `Routing complete.`. That part must hold nextpnr's final timing analysis (a `Max frequency for clock` or `No Fmax available` line), or the summary fails with `hold analysis cannot be read`. With the analysis present and no count line, the figure is 0 violations. With a count line, the listed paths must match the count (at most ten are listed) and the summary gives the count, the worst total of the listed paths and the first three paths. With `--release`, any violation fails the summary. A run whose log has no completed routing also fails to read. Note that nextpnr itself exits with an error on a hold violation unless `--timing-allow-fail` is given, so `make route` stops there too.

## Planted case

`syn/hold/run.sh OUTDIR` builds `syn/hold/hold_case.v`, a flop pair with one flop on a 50 MHz pin clock and the other on a copy of it delayed by four LUT4 cells, placed and routed with `--sdf`. `LATE_LAUNCH=1` launches on the delayed clock and captures on the pin clock, `LATE_LAUNCH=0` the other way round. Every flop then goes through `syn/hold/sdf_hold.py`, a small hold calculation from the SDF delays (latest clock arrival on both sides, least data delays from the launching clock pin), which serves as the independent figure. The run at this commit printed:

```
== LATE_LAUNCH=1
Hold
  1 violations, worst -2.29 ns
  Hold/min time violation for path 'posedge chain[4]' -> 'posedge clock$TRELLIS_IO_IN'
ERROR 1 hold violations
summary failed: 1 errors
worst hold slack 363 ps
== LATE_LAUNCH=0
Hold
  0 violations (nextpnr prints a count only when it is above zero)
worst hold slack -1337 ps
== cut log
ERROR hold analysis cannot be read: the log ends before the timing analysis after routing
hold case: PASS
```

The script checks that the late-launch violation reaches the summary and fails a release summary, and that the same log cut just after `Routing complete.` fails as unreadable. Run against the previous `syn/report.py`, the same script printed `FAIL the hold violation of LATE_LAUNCH=1 is not reported`, `FAIL a log without its timing analysis passed` and `hold case: FAIL`.

| Case | nextpnr hold | SDF hold slack of the planted path | Physically |
|---|---|---|---|
| LATE_LAUNCH=1 | 1 violation, -2.29 ns | +3.14 ns | no violation |
| LATE_LAUNCH=0 | none printed | -1.34 ns | violation |

## Weakness found

The two cases show that nextpnr 0.11.1 applies the delay between two related clocks (a clock and a copy derived from it through logic) with the wrong sign. In the late-launch case its path starts with `clk-to-clk -0.72` and `clk-skew -2.86`, as if the launching clock came 3.58 ns early, while the SDF puts it 2.60 ns late (launch clock pin at 5.10 ns, capture clock pin at 2.49 ns). It flags that safe path and passes the late-capture path, whose data reaches the capturing flop 1.11 ns before its clock edge. Setup of such paths is wrong by the same offset (the late-launch case also printed a cross-domain Fmax of -1388.89 MHz). The image's clocks come from PLL outputs and pins, not through logic, and how nextpnr times hold across them was not tested. Within one clock it adds the skew of the routed clock net (`clk-skew -0.11` on a same-clock path of the planted case), and whether that sign is right was not checked. The hold figure of a routed image is therefore read and required, but a zero from nextpnr 0.11.1 is not evidence that hold is met. A hold check of the image from the routed SDF with an independent timer (for example OpenSTA with cell models of the packed ECP5 primitives) has not been built. `sdf_hold.py` follows one clock pin through a small netlist and is not meant for the image. The image itself was not routed in this run.
