# Dump rewrite for OpenSTA

# OpenSTA's read_vcd does not parse a real value line. It passes over the value
# and then reads the identifier code as a token of its own. A code that begins
# with '#' is read as a timestamp and stops the read (Error: stoll), a code that
# begins with b takes the next token as its code, and one that begins with 0, 1,
# x, z or u sets another variable, the last two without a message. The rewrite
# drops the real variables, which carry no pin activity, and gives every code
# that begins with '#' a new one that begins with '!', so that no code can be
# taken for a timestamp. Any line it does not know stops it.

function fail(text) {
    printf "vcd rewrite: FAIL, %s, line %d of %s\n", text, NR, ARGV[1] > "/dev/stderr"
    failed = 1
    exit 1
}

# Read the header
# The header is held until its end, because a new code must differ from every
# code in it.
BEGIN {
    count = 0
    pending = 0
    dropped = 0
    values = 0
    while ((status = getline) > 0) {
        if ($1 == "$var") {
            if ((NF != 6 && NF != 7) || $NF != "$end") {
                fail("unparsed variable")
            }
            if ($2 == "real") {
                real[$4] = 1
                dropped++
                continue
            }
            if (!($4 in used)) {
                used[$4] = 1
                if (substr($4, 1, 1) == "#") {
                    order[++pending] = $4
                }
            }
            codes[count + 1] = $4
            lines[++count] = $0
        }
        else if ($1 == "$scope") {
            # Escape '/', '[' and ']' in scope names, which the netlists'
            # escaped instance names carry and which OpenSTA would otherwise
            # read as hierarchy and bus delimiters
            line = $0
            gsub(/[][\/]/, "\\\\&", line)
            lines[++count] = line
        }
        else if ($1 == "$enddefinitions") {
            lines[++count] = $0
            break
        }
        else {
            lines[++count] = $0
        }
    }
    if (status < 0) {
        fail("read error")
    }
    if (status == 0) {
        fail("no $enddefinitions")
    }

    # Give each '#' code an unused one
    for (item = 1; item <= pending; item++) {
        code = order[item]
        fresh = "!" substr(code, 2) "!"
        while (fresh in used) {
            fresh = fresh "!"
        }
        used[fresh] = 1
        rename[code] = fresh
    }

    # Write the header
    for (item = 1; item <= count; item++) {
        line = lines[item]
        if ((item in codes) && (codes[item] in rename)) {
            fields = split(line, field, " ")
            field[4] = rename[codes[item]]
            line = field[1]
            for (part = 2; part <= fields; part++) {
                line = line " " field[part]
            }
        }
        print line
    }
    delete lines
}

# Rewrite the value changes
/^[01xzXZ][^#]/ {
    print
    next
}

/^#[0-9]+$/ {
    print
    next
}

/^[01xzXZ]#/ {
    code = substr($0, 2)
    if (!(code in rename)) {
        fail("unknown code " code)
    }
    print substr($0, 1, 1) rename[code]
    next
}

/^[bB]/ {
    if (NF != 2) {
        fail("unparsed vector value")
    }
    if ($2 in rename) {
        print $1 " " rename[$2]
    }
    else if ($2 in used) {
        print
    }
    else {
        fail("unknown code " $2)
    }
    next
}

/^[rR]/ {
    if (NF != 2 || !($2 in real)) {
        fail("unparsed real value")
    }
    values++
    next
}

/^\$(dumpvars|dumpall|dumpon|dumpoff|end)$/ || /^\$comment .*\$end$/ {
    print
    next
}

/^$/ {
    next
}

{
    fail("unparsed line")
}

END {
    if (failed) {
        exit 1
    }
    printf "vcd rewrite: %d codes renamed, %d real variables and %d real values dropped\n", \
        pending, dropped, values > "/dev/stderr"
}
