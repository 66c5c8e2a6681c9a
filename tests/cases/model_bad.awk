# Makes the setup constraint of s_axis_tdata[11] (input rising) 0.1 ns larger, in the top's Liberty view
/^ *pin\("/ { pin = ($0 ~ /pin\("s_axis_tdata\[11\]"\)/) }
pin && /timing_type : setup_rising/ { setup = 1 }
pin && setup && /rise_constraint/ { rise = 1 }
pin && setup && rise && /values\("/ {
  match($0, /-?[0-9.]+/)
  $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", substr($0, RSTART, RLENGTH) + 0.1) substr($0, RSTART + RLENGTH)
  setup = 0
  rise = 0
}
{ print }
