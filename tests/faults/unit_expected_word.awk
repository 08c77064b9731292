# flips the lowest bit of the first expected prior word
!done && $1 == "O" {
    digit = substr($2, length($2))
    flipped = substr("1032547698badcfe", index("0123456789abcdef", digit), 1)
    $2 = substr($2, 1, length($2) - 1) flipped
    done = 1
}
{ print }
