# A copy of the top's Liberty view in which every res_code pin has lost its
# timing groups, so that the pins stay and only their arcs are gone.
/^ *pin\("res_code\[[0-9]+\]"\) *\{/ {
  in_pin = 1
}

in_pin && !skipping && /^ *timing\(\) *\{/ {
  skipping = 1
  depth = 0
}

skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    skipping = 0
  }
  next
}

in_pin && /^ *pin\(/ && !/res_code/ {
  in_pin = 0
}

{ print }
