# expect: cannot judge
/^END COMPONENTS/d
