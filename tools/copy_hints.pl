#!/usr/bin/perl
# Copy hints for the equivalence check
#
# Usage: tools/copy_hints.pl NETLIST > hints.lec
#
# Pairs every register copy of the layout (NAME_cloneN) and its source in the
# netlist (A) with the source in the netlist before the copies (B).

use strict;
use warnings;

my $netlist = $ARGV[0];
my $count = 0;
my %sources;
print "# generated-by: tools/copy_hints.pl from $netlist\n";
while (<>) {
  next unless /^\s*SDF\w+\s+\\?(\S+?)_clone(\d+)\s/;
  my ($source, $copy) = ($1, "$1_clone$2");
  $count++;
  print "word c$count = A:\@q:$copy\nword o$count = B:\@q:$source\nmap c$count = o$count\n";
  $sources{$source} = 1;
}
for my $source (sort keys %sources) {
  $count++;
  print "word c$count = A:\@q:$source\nword o$count = B:\@q:$source\nmap c$count = o$count\n";
}
die "copy_hints: no register copies in $netlist\n" unless %sources;
print STDERR "copy_hints: ", scalar(keys %sources), " sources, $count map lines\n";
