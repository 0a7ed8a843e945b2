# ARGUMENTS
# LEVEL [DB] [--fault NAME]; FAULT in the environment works too.
usage="usage: $0 hsc_asap7|hsc_sg13g2 [DATABASE] [--fault NAME]"
level=""
db=""
fault=${FAULT:-}
while [ $# -gt 0 ]; do
    case $1 in
        --fault) fault=${2:?$usage}; shift 2 ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) if [ -z "$level" ]; then level=$1; elif [ -z "$db" ]; then db=$1; else echo "$usage" >&2; exit 2; fi; shift ;;
    esac
done
case $level in
    hsc_asap7) kit=asap7; clk_ns=1.000; ring_ns=10 ;;
    hsc_sg13g2) kit=sg13g2; clk_ns=6.024; ring_ns=40 ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
# A database named from elsewhere is found from the caller's folder.
case $db in
    "") db=build/$level/final.odb ;;
    /*) ;;
    *) [ -e "$caller/$db" ] && db=$caller/$db ;;
esac

# A run with a planted defect keeps its files apart from the real ones.
work=build/checks/$level/$check_name${fault:+_$fault}
rm -rf "$work"
mkdir -p "$work"
tool_seconds=${CHECK_TIMEOUT:-1500}

# ITEMS
passed=0
failed=0
item() {
    local status=$1
    shift
    printf '%-4s %s\n' "$status" "$*"
    case $status in
        pass) passed=$((passed + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
    esac
}

# Copies a tool's items into these, and its other result lines as they stand.
items_from() {
    local status text
    while read -r status text; do
        case $status in
            pass|FAIL) item "$status" "$text" ;;
            *) printf '%-4s %s\n' "$status" "$text" ;;
        esac
    done < <(grep -E '^(pass|FAIL|n/a|figure|note) ' "$1")
}

# Runs a tool with a time limit, its output in LOG and its exit code in LOG.rc.
start_tool() {
    local log=$1
    shift
    rm -f "$log.rc"
    timeout "$tool_seconds" "$@" > "$log" 2>&1
    echo $? > "$log.rc"
}

# A tool that did not exit with 0 is a failed item.
tool_ended() {
    local what=$1 log=$2 code
    code=$(cat "$log.rc" 2>/dev/null || echo missing)
    [ "$code" = 0 ] && return 0
    case $code in
        124) code="timed out after $tool_seconds s" ;;
        missing) code="no exit code" ;;
        *) code="exit $code" ;;
    esac
    item FAIL "$what failed ($code), see $log: $(grep -m1 -iE 'error|fatal' "$log")"
    return 1
}

run_tool() {
    start_tool "$2" "${@:3}"
    tool_ended "$1" "$2"
}

finish() {
    echo "$check_name $level${fault:+ with planted defect $fault}: $passed passed, $failed failed"
    [ $failed = 0 ] && [ $passed -gt 0 ]
    exit
}
