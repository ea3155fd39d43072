# Run-time copies of the kit's RVT models, renamed for LVT and SLVT, into $out/models, listed in
# the array models. Every flop output gets 10 ps, because in a zero-delay simulation a flop behind
# a clock gate sees its clock a few delta cycles late and would take the bit that its neighbour has
# just shifted. Sourced by the gate-level checks, which define fail, out and FLOW_HOME.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/models"
models=()
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    [ -f "$file" ] || fail "missing $file"
    copy=$out/models/$(basename "$file" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$file" >"$copy"
    models+=("$copy")
  done
done
for flavour in R L SL; do
  grep -q 'buf #(0.01) (QN, ' "$out/models/asap7sc7p5t_SEQ_RVT_TT_220101_$flavour.v" || fail "no flop output delay was added"
done
