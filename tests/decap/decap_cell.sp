* =====================================================================
* decap_cell.sp : supply capacitance and leakage of one decap cell
* =====================================================================
* The runner (tests/decap/measure_decap.py) fills the fields in braces:
* the kit's model card of the corner, the cell's netlist taken from the
* kit at run time, its pins in the order of its netlist, the cell's
* name, the temperature and the supply.
*
* The cell's VDD pin sits on a source of the supply voltage, VSS on
* ground. Three figures:
*   leak_a  supply current at the operating point (leakage),
*   c_ac    capacitance from the imaginary part of the supply current
*           at 100 MHz and 1 GHz, small signal,
*   c_step  charge given up by the cell when the supply steps down by
*           5% in 10 ps, divided by the step (large signal).

.include {model}
.include {netlist}
.temp {temp}
* The operating point of the larger extracted cells at the slow corner
* needs more Newton iterations and finer gmin and source stepping than
* ngspice's defaults.
.options itl1=1000 gminsteps=50 srcsteps=50

Vdd vdd 0 DC {vdd} AC 1 PWL(0 {vdd} 100p {vdd} 110p {vlow} 2n {vlow})
Xcell {pins} {cell}

.control
op
let leak_a = -i(Vdd)
print leak_a
ac lin 1 1e8 1e8
let c_ac_100mhz = -imag(i(Vdd)) / (2 * pi * 1e8)
print c_ac_100mhz
ac lin 1 1e9 1e9
let c_ac_1ghz = -imag(i(Vdd)) / (2 * pi * 1e9)
print c_ac_1ghz
tran 1p 2n
meas tran q_step integ i(Vdd) from=90p to=2n
let c_step = q_step / ({vdd} - {vlow})
print c_step
.endc
.end
