# Applies a change list to a copy of a routed DEF (format=def) or of its netlist (format=verilog):
#   awk -v format=def -f tests/apply_change.awk CHANGE_LIST FILE > COPY
# Each pin leaves its net and joins the new one, and each net named eco_* is made, without wires. Names must be
# plain (no escaped characters), and every line of the list must find its pin, or the copy fails.

function replace(text, old, new,    at) {
    at = index(text, old)
    return at ? substr(text, 1, at - 1) new substr(text, at + length(old)) : text
}

function connection(instance, pin) {
    return "( " instance " " pin " )"
}

function port(pin, net) {
    return "." pin "(" net ")"
}

# CHANGE LIST
NR == FNR {
    if (/^[ \t]*(#|$)/) next
    count++
    instance[count] = $1; pin[count] = $2; from[count] = $3; to[count] = $4
    if ($4 ~ /^eco_/ && !($4 in made)) { made[$4] = ""; new_nets++ }
    next
}

# DEF
format == "def" && /^NETS [0-9]+ ;/ { $2 += new_nets; nets = 1; print; next }
format == "def" && nets && /^END NETS/ {
    for (i = 1; i <= count; i++) {
        if (to[i] in made) { made[to[i]] = made[to[i]] " " connection(instance[i], pin[i]); joined[i] = 1 }
    }
    for (net in made) print "    - " net made[net] " + USE SIGNAL ;"
    nets = 0
}
format == "def" && nets {
    if ($1 == "-") name = $2
    for (i = 1; i <= count; i++) {
        if (from[i] == name && index($0, " " connection(instance[i], pin[i]))) {
            $0 = replace($0, " " connection(instance[i], pin[i]), ""); left[i] = 1
        }
        if ($1 == "-" && to[i] == name) {
            $0 = replace($0, "- " name, "- " name " " connection(instance[i], pin[i])); joined[i] = 1
        }
    }
    print
    next
}

# NETLIST
format == "verilog" && /^ wire / && !declared {
    for (net in made) print " wire " net ";"
    declared = 1
}
format == "verilog" && !statement && /^ [A-Za-z0-9_]+ [A-Za-z0-9_]+ \(/ {
    for (i = 1; i <= count; i++) {
        if (instance[i] == $2) statement = $2
    }
    text = ""
}
format == "verilog" && statement {
    text = text $0 "\n"
    if (!/\);$/) next
    for (i = 1; i <= count; i++) {
        if (instance[i] != statement) continue
        if (from[i] == "-") {
            text = replace(text, " (", " (" port(pin[i], to[i]) ",\n    "); joined[i] = 1
        } else if (index(text, port(pin[i], from[i]))) {
            text = replace(text, port(pin[i], from[i]), to[i] == "-" ? "" : port(pin[i], to[i])); left[i] = 1
            joined[i] = to[i] != "-"
            sub(/\(,\n */, "(", text); sub(/,\n *\)/, ")", text); sub(/,\n *,/, ",", text)
        }
    }
    printf "%s", text
    statement = ""
    next
}

{ print }

END {
    for (i = 1; i <= count; i++) {
        if ((from[i] != "-" && !left[i]) || (to[i] != "-" && !joined[i])) {
            printf "apply_change: %s %s leaves no %s or joins no %s\n", instance[i], pin[i], from[i], to[i] > "/dev/stderr"
            failed = 1
        }
    }
    exit failed
}
