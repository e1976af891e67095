#!/bin/sh
# The abstract's pin check (scripts/check_abstract.py) on two small views:
# one pin under an obstruction of its own layer, as the writer leaves it,
# must fail; the same view with the pin's opening cut must pass.
# usage: test_check_abstract.sh BUILD_DIR
set -u
dir=${1:?usage: test_check_abstract.sh BUILD_DIR}
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
test -f "$tech" || { echo "test_check_abstract: no technology LEF $tech"; exit 1; }
mkdir -p "$dir"
view() {
  cat <<LEF
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.004 0.8 5.028 ;
    END
  END data
  OBS
    LAYER M4 ;
$1
  END
END block
END LIBRARY
LEF
}
view '     RECT  0 0.6 10 9.4 ;' > "$dir/covered.lef"
view '     RECT  0.872 0.6 10 9.4 ;
     RECT  0 0.6 0.872 4.932 ;
     RECT  0 5.1 0.872 9.4 ;' > "$dir/open.lef"
status=0
if python3 "$(dirname "$0")/check_abstract.py" "$dir/covered.lef" "$tech" > "$dir/covered.log"; then
  echo "test_check_abstract: FAIL, a covered pin passed"; status=1
else
  grep -q "^blocked data M4" "$dir/covered.log" || { echo "test_check_abstract: FAIL, no blocked line"; cat "$dir/covered.log"; status=1; }
fi
if ! python3 "$(dirname "$0")/check_abstract.py" "$dir/open.lef" "$tech" > "$dir/open.log"; then
  echo "test_check_abstract: FAIL, an open pin failed"; cat "$dir/open.log"; status=1
fi
test $status = 0 && echo "test_check_abstract: PASS (covered pin fails, opened pin passes)"
exit $status
