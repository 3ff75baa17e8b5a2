# Changed except list for the removed-cell check

# List _083459_, which the ECO kept, in place of _083460_, which it removed
s/"_083460_",/"_083459_",/

# Drop rebuffer6624, the last removed cell of the list
s/, "rebuffer6624"$//
