#!/usr/bin/env perl
# Writes the sequencer with F_ROWS clearing f_k when no slot issues instead
# of when one does, under the module name tni_engine_seq_mutant.
use strict;
use warnings;

local $/;
my $text = <STDIN>;

$text =~ s/\bmodule tni_engine_seq\b/module tni_engine_seq_mutant/
  or die "module tni_engine_seq not found\n";

$text =~ s/( {8}F_ROWS: begin\n)( {10}if \(f_issue\) begin\n {12}f_first <= 1'b0;\n) {12}f_k <= 4'd0;\n/$1          if (!f_issue) begin\n            f_k <= 4'd0;\n          end\n$2/
  or die "the clear of f_k in F_ROWS not found\n";

print $text;
