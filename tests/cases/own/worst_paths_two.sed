# Keep the report up to its second slack line
/slack (/{
x
s/^/x/
/^xx$/{
x
q
}
x
}
