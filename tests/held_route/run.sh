#!/bin/sh
# The DEF rewrite of the held route (flow/held_route.py) on a small case: a routed net becomes a
# special net with the same shapes, a changed net loses its wires, a net near an earlier violation
# is let go, and the routed nets come back; a token that the rewrite does not know must stop it.
set -e
cd "$(dirname "$0")/../.."
work=build/tests/held_route
mkdir -p $work
cases=tests/cases
rewrite="python3 flow/held_route.py"

$rewrite hold $cases/held_route.def $cases/held_route.changed $cases/held_route.tech $work/held.def $work/routed.txt
# the held net's wiring as special wiring: widths, half-width extensions, the via that turns the path
# from met1 to met2, and the RECT patch as a path of its own
cat > $work/expected.txt <<'END'
    - a\[0\] ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED met2 140 ( 1000 2000 70 ) ( 1000 9000 70 )
      NEW met1 140 ( 1000 2000 0 ) ( 5000 2000 70 ) M1M2_PR
      NEW met2 140 ( 5000 2000 70 ) ( 5000 7000 70 )
      NEW met1 140 ( 4930 7070 0 ) ( 5270 7070 0 )
      NEW li1 170 ( 5000 7000 85 ) L1M1_PR_MR
      ;
END
sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $work/held.def | sed -n '4,10p' > $work/special.txt
diff $work/expected.txt $work/special.txt
grep -qx 'SPECIALNETS 2 ;' $work/held.def
grep -qx '    - b ( u2 X ) ( u3 A ) + USE CLOCK ;' $work/held.def
printf 'b\nc\n' | diff - $work/routed.txt

# a box within 1 um of net a's met2 wire lets it go
echo '1.2 5.0 1.3 5.1' > $work/boxes.txt
$rewrite hold $cases/held_route.def $cases/held_route.changed $cases/held_route.tech $work/held2.def $work/routed2.txt \
  $work/boxes.txt 0
grep -qx 'SPECIALNETS 1 ;' $work/held2.def
grep -qx '    - a\\\[0\\\] ( u1 X ) ( u2 A ) + USE SIGNAL ;' $work/held2.def
# and a box 20 um away does not
echo '21.2 25.0 21.3 25.1' > $work/boxes.txt
$rewrite hold $cases/held_route.def $cases/held_route.changed $cases/held_route.tech $work/held3.def $work/routed3.txt \
  $work/boxes.txt 0
grep -qx 'SPECIALNETS 2 ;' $work/held3.def

# the routed nets come back as a DEF of their NETS entries
$rewrite take $work/held.def $work/routed.txt $work/taken.def
grep -qx 'NETS 2 ;' $work/taken.def
grep -qx '    - b ( u2 X ) ( u3 A ) + USE CLOCK ;' $work/taken.def
# a routed net missing from the DEF stops it
printf 'b\nd\n' > $work/missing.txt
if $rewrite take $work/held.def $work/missing.txt $work/taken2.def 2> $work/missing.log; then
  echo "held_route: take passed with a net missing"; exit 1
fi

# bad input: a token the rewrite does not know
if $rewrite hold $cases/held_route_unknown_token.def $cases/held_route.changed $cases/held_route.tech \
  $work/bad.def $work/bad.txt 2> $work/bad.log; then
  echo "held_route: the rewrite passed an unknown token"; exit 1
fi
grep -q 'unknown token VIRTUAL' $work/bad.log
echo "held_route: PASS"
