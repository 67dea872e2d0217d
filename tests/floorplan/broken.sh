#!/usr/bin/env bash
# Bad copies of the final stage for the floorplan check

set -o pipefail

flow=${FLOW:-build/flow}
design=${DESIGN:-scioto_bmc}
out=${BROKEN_DIR:-build/checks/floorplan_broken}
source_def=$flow/final/$design.def
outline=$flow/floorplan/outline.txt
check_command=(timeout 600 taskset -c "${FLOORPLAN_CPUS:-0-3}" openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl)
export QT_QPA_PLATFORM=offscreen

for file in "$source_def" "$outline"; do
  if [[ ! -f $file ]]; then
    echo "check-floorplan-broken: FAIL, $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Copy the outline and write the edited DEF, with the edit's account of the change
make_copy() {
  local name=$1 edit=$2
  mkdir -p "$out/$name/final" "$out/$name/floorplan"
  cp "$outline" "$out/$name/floorplan/"
  echo "$name: editing a copy of $source_def"
  perl -e "$edit" "$source_def" "$out/$name/final/$design.def" "${@:3}" | tee "$out/$name/edit.txt" | sed "s/^/$name: /"
  local status=${PIPESTATUS[0]}
  if (( status != 0 )) || cmp -s "$source_def" "$out/$name/final/$design.def"; then
    echo "$name: the edit found nothing to change"
    return 1
  fi
  diff "$source_def" "$out/$name/final/$design.def" | cut -c1-200 | sed "s/^/$name: /"
  return 0
}

# Run the check on a copy. It must fail, reach its summary, print the
# expected line and fail no verdict outside the expected ones, because a
# crash or an unrelated failure does not show that the fault was caught.
caught=0
attempted=0
run_check() {
  local name=$1 expected=$2 allowed=$3
  local log=$out/$name/check_floorplan.log
  attempted=$((attempted + 1))
  echo "$name: running the check"
  FLOW_DIR=$out/$name STAGE=final DESIGN=$design "${check_command[@]}" > "$log" 2>&1
  local status=$?
  grep -E '^[a-z_]+ +(FAIL|pass|n/a) ' "$log" | grep -E ' FAIL ' | sed "s/^/$name:   /"
  local unexpected
  unexpected=$(grep -E '^[a-z_]+ +FAIL ' "$log" | awk '{print $1}' | sort -u | grep -vxE "$allowed")
  if (( status == 0 )); then
    echo "$name: NOT CAUGHT, the check passed"
  elif ! grep -qE '^check_floorplan: [1-9][0-9]* failures' "$log"; then
    echo "$name: NOT CAUGHT, the check stopped with status $status before its summary"
    tail -5 "$log" | sed "s/^/$name:   /"
  elif ! grep -qE "$expected" "$log"; then
    echo "$name: NOT CAUGHT, no line matches: $expected"
  elif [[ -n $unexpected ]]; then
    echo "$name: NOT CAUGHT as expected, other verdicts failed too: $unexpected"
  else
    echo "$name: caught"
    caught=$((caught + 1))
  fi
}

# Move the first signal wire segment on one layer to another layer
move_wire='
  my ($from, $to) = @ARGV[2, 3];
  local $/;
  open my $in, "<", $ARGV[0] or die "$ARGV[0]: $!";
  my $text = <$in>;
  my $nets = index($text, "\nNETS ");
  die "no NETS section\n" if $nets < 0;
  pos($text) = $nets;
  $text =~ /^(\s+NEW )$from( \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \))/mg or die "no $from wire segment\n";
  my ($at, $length, $segment) = ($-[0], $+[0] - $-[0], "$1$to$2");
  my $head = rindex($text, "\n    - ", $at);
  my ($net) = substr($text, $head, 400) =~ /^\n    - (\S+)/;
  substr($text, $at, $length) = $segment;
  print "moved one $from segment of net $net to $to\n";
  open my $copy, ">", $ARGV[1] or die "$ARGV[1]: $!";
  print $copy $text;
'
if make_copy wire_m8 "$move_wire" M4 M8; then
  run_check wire_m8 '^layers +FAIL .* nets on [^,]*M8' 'layers'
else
  attempted=$((attempted + 1))
fi

# Move a segment onto M1 too, where the router's vias to the pins must not hide it
if make_copy wire_m1 "$move_wire" M2 M1; then
  run_check wire_m1 '^layers +FAIL .* nets on M1 ' 'layers'
else
  attempted=$((attempted + 1))
fi

# Take the first SI pin of the NETS section off its net
chain_cut='
  local $/;
  open my $in, "<", $ARGV[0] or die "$ARGV[0]: $!";
  my $text = <$in>;
  my $nets = index($text, "\nNETS ");
  die "no NETS section\n" if $nets < 0;
  pos($text) = $nets;
  $text =~ / \( (\S+) SI \)/g or die "no SI pin\n";
  my $flop = $1;
  substr($text, $-[0], $+[0] - $-[0]) = "";
  print "disconnected the SI pin of $flop\n";
  open my $copy, ">", $ARGV[1] or die "$ARGV[1]: $!";
  print $copy $text;
'
if make_copy chain_cut "$chain_cut"; then
  run_check chain_cut '^chain +FAIL .*cut after \S+, no scan input behind it' 'chain|balance'
else
  attempted=$((attempted + 1))
fi

# Move the clock pin of a lockup latch to the clock net of the flop it feeds
latch_clock='
  local $/;
  open my $in, "<", $ARGV[0] or die "$ARGV[0]: $!";
  my $text = <$in>;
  my $nets = index($text, "\nNETS ");
  die "no NETS section\n" if $nets < 0;
  my %net_of;
  my %pins_of;
  pos($text) = $nets;
  while ($text =~ /^    - (\S+)((?:\s+\( \S+ \S+ \))+)/mg) {
    my $net = $1;
    for my $pin ($2 =~ /\( (\S+ \S+) \)/g) {
      $net_of{$pin} = $net;
      push @{$pins_of{$net}}, $pin;
    }
  }
  # Split the components into lines first, because perl takes minutes over a
  # multi-line match of this pattern on the whole section
  my $components = substr($text, 0, $nets);
  my @latches = map { /^    - (\S+) DLL/ ? $1 : () } split /\n/, $components;
  for my $latch (@latches) {
    my $q_net = $net_of{"$latch Q"} or next;
    my ($load) = grep { / SI$/ } @{$pins_of{$q_net}};
    next unless $load;
    (my $flop = $load) =~ s/ SI$//;
    my $from = $net_of{"$latch CLK"};
    my $to = $net_of{"$flop CLK"};
    next unless $from && $to && $from ne $to;
    substr($text, $nets) =~ s/ \( \Q$latch\E CLK \)// or die "no clock pin of $latch\n";
    substr($text, $nets) =~ s/^(    - \Q$to\E )/$1( $latch CLK ) /m or die "no net $to\n";
    print "moved the CLK pin of $latch from $from to $to, the clock net of $flop\n";
    open my $copy, ">", $ARGV[1] or die "$ARGV[1]: $!";
    print $copy $text;
    exit 0;
  }
  die "no lockup latch that feeds an SI pin directly\n";
'
if make_copy latch_clock "$latch_clock"; then
  latch=$(sed -n 's/^moved the CLK pin of \([^ ]*\) .*/\1/p' "$out/latch_clock/edit.txt")
  run_check latch_clock "^chain +FAIL .*lockup latch $latch on clk_[a-z]+, launched from clk_" 'chain'
else
  attempted=$((attempted + 1))
fi

# Pass only when every bad copy was caught
if (( caught == attempted )); then
  result="check-floorplan-broken: PASS, $caught of $attempted bad copies caught"
else
  result="check-floorplan-broken: FAIL, $caught of $attempted bad copies caught"
fi
echo "$result" | tee "$out/result.txt"
(( caught == attempted ))
