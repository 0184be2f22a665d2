# expect NAME TEXT COMMAND...: the command must fail and print TEXT; its log
# goes to $FAULTS_DIR/NAME/run.log, and a miss sets failed=1
expect() {
    name=$1
    text=$2
    shift 2
    log=$FAULTS_DIR/$name/run.log
    if "$@" > "$log" 2>&1; then
        echo "FAIL   $name: the command passed"
        failed=1
    elif grep -q "$text" "$log"; then
        echo "CAUGHT $name: $(grep -m1 "$text" "$log")"
    else
        echo "FAIL   $name: stopped without '$text', see $log"
        failed=1
    fi
}
